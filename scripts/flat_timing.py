import argparse
import os
import re
import sys

import sta_session

parser = argparse.ArgumentParser(description="Setup and hold over every level at once, one corner, each mode.")
parser.add_argument("--name", default="flat_timing", help="folder under build/measure")
parser.add_argument("--corner", default="SS")
parser.add_argument("--mode", action="append", help="func, shift or both; default func and shift")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="gate netlists, blocks first")
parser.add_argument("--spef", help="the top's parasitics")
parser.add_argument("--block", action="append", help="MASTER=SPEF, read for every instance of MASTER")
parser.add_argument("--sdc", action="append", required=True, help="constraints, {mode} stands for the mode's name")
parser.add_argument("--check", action="append", choices=("setup", "hold"),
                    help="default setup and hold at SS, hold elsewhere")
parser.add_argument("--corr", default="corr_data", help="corrected-word buses, timed in func")
parser.add_argument("--partition-crossings", action="store_true",
                    help="add each partition's own crossing bounds under its lane's clock names")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

modes = args.mode or ["func", "shift"]
checks = args.check or (["setup", "hold"] if args.corner == "SS" else ["hold"])
failures = []


def judge(name, good, text):
    print(f"{'pass' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures.append(name)


group_line = re.compile(r"group (setup|hold) \{([^{}]+)\} (?:(none)|(\S+) (\S+) (\d+) (\S+))")
bus_line = re.compile(r"bus (setup|hold) (\S+) (?:(none)|(\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+))")
for mode in modes:
    try:
        lines, log = sta_session.run(f"{args.name}_{args.corner}_{mode}", args.corner, args.netlist, args.top,
                                     args.spef, sta_session.parse_blocks(args.block), "flat_timing.tcl",
                                     {"mode": mode, "sdc_files": " ".join(f"{{{os.path.abspath(path.replace('{mode}', mode))}}}" for path in args.sdc),
                                      "checks": " ".join(checks),
                                      "corr_buses": args.corr if mode == "func" else "",
                                      "partition_crossings": int(args.partition_crossings)},
                                     threads=args.threads)
    except sta_session.SessionError as error:
        judge(f"{mode} session", False, str(error))
        continue
    print(f"{args.corner} {mode}: sta log {log}")

    groups = {check: [] for check in checks}
    buses = []
    for line in lines:
        found = group_line.fullmatch(line)
        if found:
            check, group, none, slack, total, count, endpoint = found.groups()
            if not none:
                groups[check].append((group, float(slack), float(total), int(count), endpoint))
            continue
        found = bus_line.fullmatch(line)
        if found:
            buses.append(found.groups())
            continue
        found = re.fullmatch(r"unannotated (\d+) (\d+)", line)
        if found:
            print(f"  drivers without parasitics {found.group(1)}, partly without {found.group(2)}")
            continue
        found = re.fullmatch(r"stopped (\S+)", line)
        if found:
            print(f"  {found.group(1)} is held at its source and times nothing")
            continue
        found = re.fullmatch(r"deselected (\d+)", line)
        if found:
            print(f"  scan flop inputs that the held scan enable deselects, not timed: {found.group(1)}")
            continue
        if re.fullmatch(r"instances \d+|clocks \d+|spef \S+ \S+|done", line):
            continue
        judge(f"{mode} report", False, f"unparsed line '{line}'")

    for check in checks:
        if not groups[check]:
            judge(f"{args.corner} {mode} {check}", False, "no path group has a timed path")
            continue
        print(f"{args.corner} {mode} {check}:")
        print(f"  {'group':<14} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}  worst endpoint")
        for group, slack, total, count, endpoint in groups[check]:
            print(f"  {group:<14} {slack:9.1f} {total:11.1f} {count:8d}  {endpoint}")
        worst = min(groups[check], key=lambda entry: entry[1])
        judge(f"{args.corner} {mode} {check}", worst[1] >= 0,
              f"WNS {worst[1]:.1f} ps in {worst[0]}, TNS {sum(entry[2] for entry in groups[check]):.1f} ps")

    if mode == "func":
        wanted = args.corr.split()
        seen = {(entry[0], entry[1]) for entry in buses}
        for bus in wanted:
            for check in checks:
                if (check, bus) not in seen:
                    judge(f"{bus} {check}", False, "no report")
        for check, bus, none, slack, failing, paths, latency, launch, start, end in buses:
            if none:
                judge(f"{bus} {check}", False, "no timed path to the bus")
                continue
            print(f"  {bus} {check}: worst {float(slack):.1f} ps, {failing} of {paths} bits failing, "
                  f"launching clock pin at {latency if latency == '-' else f'{float(latency):.1f}'} ps, "
                  f"data leaves at {float(launch):.1f} ps, {start} to {end}")

print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
