import argparse
import re
import sys

import sta_session

parser = argparse.ArgumentParser(description="Clock insertion and skew at every sink, through the hierarchy.")
parser.add_argument("--name", default="clock_insertion", help="folder under build/measure")
parser.add_argument("--corner", default="SS")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="gate netlists, blocks first")
parser.add_argument("--spef", help="the top's parasitics")
parser.add_argument("--block", action="append", help="MASTER=SPEF, read for every instance of MASTER")
parser.add_argument("--clocks", default="rx_clk* rx_hclk* cal_clk", help="clock ports")
parser.add_argument("--limit", type=float, default=350.0, help="lane clock insertion, ps")
parser.add_argument("--aim", type=float, default=250.0, help="lane clock insertion aimed at, ps")
parser.add_argument("--pair-skew", type=float, default=80.0, help="skew over rx_clk and rx_hclk sinks together, ps")
parser.add_argument("--cal-limit", type=float, default=595.0, help="cal_clk insertion, ps")
parser.add_argument("--cal-skew", type=float, default=100.0, help="cal_clk skew over every level's sinks, ps")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--judge-cal", action="store_true", help="hold cal_clk to its limits, which apply through the hierarchy")
args = parser.parse_args()

failures = []


def judge(name, good, text):
    print(f"{'pass' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures.append(name)


def finish():
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


try:
    lines, log = sta_session.run(args.name, args.corner, args.netlist, args.top, args.spef,
                                 sta_session.parse_blocks(args.block), "clock_insertion.tcl",
                                 {"clock_ports": args.clocks}, threads=args.threads)
except sta_session.SessionError as error:
    judge("session", False, str(error))
    finish()
print(f"sta log {log}")

# per sink: clocks, rise and fall arrival
sink_line = re.compile(r"sink (\S+) \{([^{}]*)\} (\S+) (\S+)")
sinks = {}
unclocked = []
inverted = 0
notes = {}
for line in lines:
    found = sink_line.fullmatch(line)
    if found:
        pin, clocks, rise, fall = found.groups()
        # a flattened netlist escapes the brackets and dividers of hierarchical names
        pin = pin.replace("\\", "")
        if not clocks.split():
            unclocked.append(pin)
            continue
        try:
            rise, fall = float(rise), float(fall)
        except ValueError:
            judge("report", False, f"no arrival in '{line}'")
            continue
        # An inverted sink sees the rising source edge as its falling one.
        if fall < rise:
            inverted += 1
        for clock in clocks.split():
            sinks.setdefault(clock, []).append((pin, min(rise, fall)))
    elif re.fullmatch(r"(instances|memories|gates) \d+|unannotated \d+ \d+|spef \S+ \S+|done", line):
        key, _, value = line.partition(" ")
        notes[key] = value
        if key == "spef":
            notes["block parasitics"] = notes.get("block parasitics", 0) + 1
    else:
        judge("report", False, f"unparsed line '{line}'")
if "instances" not in notes or "gates" not in notes:
    judge("report", False, "the sink section is missing")
if failures:
    finish()

print(f"corner {args.corner}, top {args.top}, {notes['instances']} instances, "
      f"top parasitics {args.spef or 'none'}, block parasitics read for {notes.get('block parasitics', 0)} instances")
if "unannotated" in notes:
    print("drivers without parasitics {}, partly without {}".format(*notes["unannotated"].split()))
print(f"sinks {sum(len(pins) for pins in sinks.values())} with a clock, {len(unclocked)} without, "
      f"{inverted} inverted, {notes['gates']} clock gates left out, {notes.get('memories', 0)} memories")
print(f"{'clock':<12} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
for clock in sorted(sinks):
    times = [time for _, time in sinks[clock]]
    print(f"{clock:<12} {len(times):6d} {min(times):8.1f} {max(times):8.1f} {max(times) - min(times):8.1f}")

s5 = re.compile(r"(?:^|/)fir\[\d+\]\.u_fir/corrected")
lanes = sorted(clock for clock in sinks if re.fullmatch(r"rx_clk(_\d+)?", clock))
if not lanes:
    judge("lane clocks", False, "no rx_clk sink found")
for clock in lanes:
    half = clock.replace("rx_clk", "rx_hclk")
    if half not in sinks:
        judge(f"{half} sinks", False, "none found")
        continue
    pair = sinks[clock] + sinks[half]
    times = [time for _, time in pair]
    latest = max(pair, key=lambda sink: sink[1])
    judge(f"{clock} and {half} insertion", max(times) <= args.limit,
          f"{max(times):.1f} ps at {latest[0]}, limit {args.limit:g} ps, aim {args.aim:g} ps"
          + (" (above the aim)" if max(times) > args.aim else ""))
    judge(f"{clock} and {half} skew", max(times) - min(times) <= args.pair_skew,
          f"{max(times) - min(times):.1f} ps over {len(pair)} sinks, limit {args.pair_skew:g} ps")
    stage = [time for pin, time in sinks[clock] if s5.search(pin)]
    if not stage:
        judge(f"{clock} S5 flops", False, "no fir[*].u_fir/corrected* sink found")
    else:
        print(f"note {clock} S5 flops: {len(stage)} sinks, insertion {min(stage):.1f} to {max(stage):.1f} ps, "
              f"aim {args.aim:g} ps" + (" (above the aim)" if max(stage) > args.aim else ""))

if "cal_clk" not in sinks:
    judge("cal_clk sinks", False, "none found")
else:
    times = [time for _, time in sinks["cal_clk"]]
    text = f"insertion {min(times):.1f} to {max(times):.1f} ps, skew {max(times) - min(times):.1f} ps over {len(times)} sinks"
    if args.judge_cal:
        judge("cal_clk insertion", max(times) <= args.cal_limit, f"{max(times):.1f} ps, limit {args.cal_limit:g} ps")
        judge("cal_clk skew", max(times) - min(times) <= args.cal_skew,
              f"{max(times) - min(times):.1f} ps over {len(times)} sinks, limit {args.cal_skew:g} ps")
    else:
        print(f"note cal_clk {text}; its limits apply through the hierarchy and are not judged here")

finish()
