import argparse
import os
import re
import subprocess
import sys

import odb

parser = argparse.ArgumentParser(description="Hold-repair buffer area of one level by path class, and per corner.")
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=8.0, help="hold buffer area in percent of cell area")
parser.add_argument("--buffer-names", default=r"(^|/)hold\d+$", help="names that the resizer gives hold buffers")
parser.add_argument("--clock-ports", default=r"rx_clk(_\d+)?|rx_hclk(_\d+)?|cal_clk|ring_clk")
parser.add_argument("--corner", action="append", help="SS, TT or FF: attribute the buffers to this corner")
parser.add_argument("--netlist", help="the level's netlist, for the corners")
parser.add_argument("--spef", action="append", help="the level's parasitics, FILE or CORNER=FILE, for the corners")
parser.add_argument("--sdc", action="append", help="the level's constraints, {mode} stands for the mode's name")
parser.add_argument("--mode", action="append", help="func or shift; default both")
parser.add_argument("--view", action="append", help="CORNER=LIB, a hardened block's Liberty at that corner")
parser.add_argument("--name", default="hold_account", help="folder under build/measure")
parser.add_argument("--list", help="write each buffer's class and final loads to this file")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

failures = []


def judge(name, good, text):
    print(f"{'pass' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures.append(name)


# os._exit skips the interpreter's teardown, where SWIG reports the Rect proxies it cannot free after the verdict.
def finish():
    print("FAIL" if failures else "PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if not os.path.isfile(args.odb):
    judge("database", False, f"{args.odb} not found")
    finish()
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    judge("database", False, f"{args.odb} unreadable: {error}")
    finish()
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    judge("database", False, f"{args.odb} holds no block")
    finish()
um2 = block.getDbUnitsPerMicron() ** 2
print(f"database {args.odb}")
print(f"design {block.getName()}")

# cell area as for utilization, without fill and decap
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not (master.isBlock() or master.isFiller() or master.getName().startswith("DECAP")):
        cell_area += master.getWidth() * master.getHeight()

pattern = re.compile(args.buffer_names)
buffers = [inst for inst in block.getInsts() if pattern.search(inst.getName())]
if not buffers:
    judge("hold buffers", False, f"no instance matches '{args.buffer_names}', so the database has had no hold repair "
          "or the resizer names its buffers differently")
    finish()
hold_names = {inst.getName() for inst in buffers}
clock_port = re.compile(args.clock_ports)


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.isOutputSignal() == output:
            yield iterm


def is_register(master):
    return master.findMTerm("CLK") is not None and not master.getName().startswith("ICG")


# clock domains: the clock ports that reach a register's clock pin, through the tree and its muxes and gates
domains = {}


def clock_ports_of(net, depth=0):
    key = net.getName()
    if key in domains:
        return domains[key]
    domains[key] = frozenset()
    found = set(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
    if depth < 64:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst.getMaster()):
                continue
            # a clock gate passes only its clock; its enable cone is data
            if inst.getMaster().getName().startswith("ICG"):
                inputs = [inst.findITerm("CLK")]
            else:
                inputs = signal_iterms(inst, False)
            for source in inputs:
                found |= clock_ports_of(source.getNet(), depth + 1)
    domains[key] = frozenset(name for name in found if clock_port.fullmatch(name))
    return domains[key]


def domain_of(inst):
    clock = inst.findITerm("CLK")
    return clock_ports_of(clock.getNet()) if clock and clock.getNet() else frozenset()


def loads(net, budget=200):
    """Register, memory and port pins that a net reaches through combinational cells, searched breadth first."""
    found = []
    queue = [net]
    seen = set()
    while queue and budget > 0:
        current = queue.pop(0)
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        budget -= 1
        found += [("port", bterm.getName(), None) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or is_register(master) or master.getName().startswith("ICG"):
                found.append(("pin", iterm.getMTerm().getName(), inst))
            else:
                queue += [output.getNet() for output in signal_iterms(inst, True)]
    return found


def sources(net, budget):
    """Clock domains of the registers in the fan-in cone of a net, searched breadth first within a budget."""
    found = set()
    queue = [net]
    seen = set()
    while queue and budget > 0:
        current = queue.pop(0)
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        budget -= 1
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst.getMaster()):
                found.add(domain_of(inst))
            else:
                queue += [source.getNet() for source in signal_iterms(inst, False)]
    return found


def lane_clock(domain):
    """('rx_clk', suffix) or ('rx_hclk', suffix) for a register on exactly one lane clock, else None."""
    names = [re.fullmatch(r"(rx_h?clk)(_\d+)?", name) for name in domain]
    if len(names) == 1 and names[0]:
        return names[0].group(1), names[0].group(2) or ""
    return None


def classify(inst):
    output = next(signal_iterms(inst, True), None)
    source = next(signal_iterms(inst, False), None)
    if output is None or source is None:
        return "unconnected"
    ends = loads(output.getNet())
    if any(kind == "pin" and load.getMaster().isBlock() and load.getMaster().getName().startswith("fakeram")
           for kind, _, load in ends):
        return "SRAM pins"
    if any((kind == "pin" and pin == "SI" and load.getMaster().getName().startswith("SDF"))
           or (kind == "pin" and pin == "D" and load.getMaster().getName().startswith("DLL"))
           or (kind == "pin" and pin.startswith("scan_in") and load.getMaster().isBlock())
           or (kind == "port" and pin.startswith("scan_out")) for kind, pin, load in ends):
        return "scan"
    captured = [lane_clock(domain_of(load)) for kind, pin, load in ends if kind == "pin" and is_register(load.getMaster())]
    launched = [lane_clock(domain) for domain in sources(source.getNet(), 400)]
    for end in filter(None, captured):
        for start in filter(None, launched):
            if start[1] == end[1] and start[0] != end[0]:
                return "lane-clock crossings"
    return "other"


def describe(inst):
    output = next(signal_iterms(inst, True), None)
    if output is None:
        return ""
    return " ".join(f"{load.getName()}/{pin}" if kind == "pin" else pin for kind, pin, load in loads(output.getNet())[:4])


classes = ["lane-clock crossings", "SRAM pins", "scan", "other", "unconnected"]
area = {name: 0 for name in classes}
count = {name: 0 for name in classes}
kind_of = {}
for inst in buffers:
    kind = classify(inst)
    kind_of[inst.getName()] = kind
    master = inst.getMaster()
    area[kind] += master.getWidth() * master.getHeight()
    count[kind] += 1
total = sum(area.values())
if args.list:
    with open(args.list, "w") as text:
        for inst in buffers:
            text.write(f"{inst.getName()} {inst.getMaster().getName()} {kind_of[inst.getName()]}: {describe(inst)}\n")

print(f"cell area {cell_area / um2:.1f} um2, hold buffers {len(buffers)} ({total / um2:.1f} um2)")
print(f"{'path class':<22} {'buffers':>8} {'area um2':>10} {'of cells':>9}")
for name in classes:
    if name == "unconnected" and not count[name]:
        continue
    print(f"{name:<22} {count[name]:8d} {area[name] / um2:10.2f} {100 * area[name] / cell_area:8.2f}%")
judge("unconnected hold buffers", count["unconnected"] == 0, f"{count['unconnected']}")
share = 100 * total / cell_area
judge("hold buffer area", share <= args.limit, f"{share:.2f} % of cell area, limit {args.limit:g} %")

# per corner
# The flow inserts every hold buffer in one repair, with the slow and fast corners loaded together and
# scan_en free, so each corner and mode is judged apart, as sign-off times them. In each mode every
# buffer's worst hold path is found, with the delay of every hold buffer on it. The path would miss
# hold by that delay less its slack if all of them were removed. Where that shortfall is positive, the
# path's buffers are counted from the largest delay down until their delays cover it, each against the
# path's class at that corner; a buffer whose path meets hold in both modes with every hold buffer on
# it removed is not counted. Loads are left as they are, so the figures are estimates.
path_classes = ["lane-clock crossings", "SRAM pins", "scan", "other"]


def path_class(start, end, kind):
    if kind == "sram":
        return "SRAM pins"
    if kind == "scan":
        return "scan"
    launch = re.fullmatch(r"(rx_h?clk)(_\d+)?", start)
    capture = re.fullmatch(r"(rx_h?clk)(_\d+)?", end)
    if launch and capture and launch.group(2) == capture.group(2) and launch.group(1) != capture.group(1):
        return "lane-clock crossings"
    return "other"


def slack_text(value):
    return "-" if value == float("inf") else f"{value:.1f}"


path_line = re.compile(r"(buffer (\S+)|endpoint|crossing) (\S+) (\S+) (\S+) (sram|scan|port|data) (\S+)(?: (\S+))?")
if args.corner and not (args.netlist and args.sdc):
    judge("corners", False, "a corner needs the level's netlist and constraints")
elif args.corner:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import sta_session

    folder = os.path.join("build", "measure", args.name)
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "hold_buffers.txt")
    with open(listing, "w") as text:
        text.write("\n".join(sorted(hold_names)) + "\n")
    sizes = {inst.getName(): inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in buffers}

    modes = args.mode or ["func", "shift"]
    for corner in args.corner:
        spefs = [entry.partition("=") for entry in args.spef or []]
        spef = next((path for name, _, path in spefs if name == corner),
                    next((name for name, _, path in spefs if not path), None))
        reports = []
        for mode in modes:
            try:
                lines, log = sta_session.run(f"{args.name}_{corner}_{mode}", corner, [args.netlist], block.getName(),
                                             spef, [], "hold_account.tcl",
                                             {"mode": mode,
                                              "sdc_files": " ".join(f"{{{os.path.abspath(path.replace('{mode}', mode))}}}"
                                                                    for path in args.sdc or []),
                                              "buffer_list": os.path.abspath(listing)},
                                             threads=args.threads,
                                             views=[path for corner_name, _, path in
                                                    (view.partition("=") for view in args.view or []) if corner_name == corner])
            except sta_session.SessionError as error:
                judge(f"{corner} {mode} session", False, str(error))
                continue
            reports.append((mode, lines, log))
        if len(reports) != len(modes):
            continue

        paths = []
        timed = set()
        untimed = set()
        worst = {name: float("inf") for name in path_classes}
        without = {name: float("inf") for name in path_classes}
        for mode, line in ((mode, line) for mode, lines, _ in reports for line in lines):
            found = path_line.fullmatch(line)
            if found:
                kind, name, slack, start, end, endpoint_kind, endpoint, on_path = found.groups()
                try:
                    slack = float(slack)
                    delays = [(float(delay), member) for member, _, delay in
                              (entry.partition("=") for entry in (on_path or "").split(",") if entry)]
                except ValueError:
                    judge(f"{corner} report", False, f"no slack or delay in '{line}'")
                    continue
                group = path_class(start, end, endpoint_kind)
                if name:
                    if name not in {member for _, member in delays}:
                        judge(f"{corner} {mode} paths", False, f"{name} is not on its own worst path")
                    paths.append((slack, group, delays))
                    timed.add(name)
                    without[group] = min(without[group], slack - sum(delay for delay, _ in delays))
                else:
                    worst[group] = min(worst[group], slack)
            elif re.fullmatch(r"buffer \S+ untimed", line):
                untimed.add(line.split()[1])
            elif re.fullmatch(r"buffer \S+ missing", line):
                continue
            elif not re.fullmatch(r"instances \d+|unannotated \d+ \d+|stopped \S+|deselected \d+|done", line):
                judge(f"{corner} report", False, f"unparsed line '{line}'")
        missing = sorted(hold_names - timed - untimed)
        if missing:
            judge(f"{corner} buffers", False, f"{len(missing)} hold buffers not in the netlist, first {missing[0]}")
            continue
        untimed -= timed

        counted = {}
        for slack, group, delays in sorted(paths, key=lambda entry: entry[0]):
            short = sum(delay for delay, _ in delays) - slack
            for delay, member in sorted(delays, reverse=True):
                if short <= 0:
                    break
                counted.setdefault(member, group)
                short -= delay
        area = {name: 0 for name in path_classes}
        number = {name: 0 for name in path_classes}
        for member, group in counted.items():
            area[group] += sizes[member]
            number[group] += 1
        for group in path_classes:
            without[group] = min(without[group], worst[group])

        print(f"{corner}: buffers that this corner needs, by the class of the path that needs them "
              f"(estimate; {' and '.join(modes)}; {len(untimed)} buffers on no timed path; "
              f"sta logs {', '.join(log for _, _, log in reports)})")
        print(f"  {'path class':<22} {'buffers':>8} {'area um2':>10} {'of cells':>9} {'WHS ps':>9} {'without':>9}")
        for group in path_classes:
            print(f"  {group:<22} {number[group]:8d} {area[group] / um2:10.2f} {100 * area[group] / cell_area:8.2f}% "
                  f"{slack_text(worst[group]):>9} {slack_text(without[group]):>9}")
        needed = sum(area.values())
        share = 100 * needed / cell_area
        print(f"  {'all':<22} {sum(number.values()):8d} {needed / um2:10.2f} {share:8.2f}%")
        judge(f"{corner} hold buffer area", share <= args.limit, f"{share:.2f} % of cell area, limit {args.limit:g} %")

finish()
