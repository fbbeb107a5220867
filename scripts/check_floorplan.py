import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold a placed database and its flow settings to floorplan targets.")
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True, help="the design's ORFS config.mk")
parser.add_argument("--targets", required=True)
args = parser.parse_args()

failures = []
notes = []


def chain_step(net, data_pin, output_pin, chain, reached):
    frontier = [net]
    for _ in range(6):
        passing = []
        for current in frontier:
            if current is not net and any(bterm.getName() == f"scan_out[{chain}]" for bterm in current.getBTerms()):
                return None, current
            for iterm in current.getITerms():
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if inst.getName() in reached or not iterm.isInputSignal():
                    continue
                master = inst.getMaster().getName()
                wanted = output_pin if pin == data_pin else "Q" if re.match(r"D[LH]L", master) and pin == "D" else None
                if wanted is None:
                    if re.match(r"(BUF|INV|HB)", master):
                        passing.extend(term.getNet() for term in inst.getITerms()
                                       if term.isOutputSignal() and term.getNet())
                    continue
                output = inst.findITerm(wanted)
                if output is not None and output.getNet() is not None:
                    return inst, output.getNet()
        frontier = passing
        if not frontier:
            return None
    return None


def check(rule, problems):
    problems = list(problems)
    print(f"{'FAIL' if problems else 'PASS'} {rule}" + "".join(f"\n    {problem}" for problem in problems[:10]))
    if len(problems) > 10:
        print(f"    and {len(problems) - 10} more")
    if problems:
        failures.append(rule)


def finish():
    for note in notes:
        print(f"note: {note}")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().split("\n")
    except OSError as error:
        check(f"read {path}", [str(error)])
        finish()


# flow settings: only exports, make variables, comments and blank lines
settings = {}
unparsed = []
joined = []
for number, line in enumerate(read_lines(args.config), 1):
    if joined and joined[-1][1].endswith("\\"):
        joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line.strip())
    else:
        joined.append((number, line))
for number, line in joined:
    stripped = line.strip()
    if not stripped or stripped.startswith("#"):
        continue
    found = re.fullmatch(r"(?:export\s+)?(\w+)\s*(?:\?|:|\+)?=\s*(.*)", stripped)
    if found:
        settings[found.group(1)] = found.group(2).strip()
    else:
        unparsed.append(f"{args.config}:{number}: {stripped}")
check("config parsed", unparsed)

# targets: one rule a line, each of a known kind and shape
shapes = {
    "aspect": r"\S+ \S+ \S+", "utilization": r"\S+ \S+", "keepout": r"\S+", "layers": r"\S+ \S+",
    "supply_pins": r"\S+", "side": r"(north|south|east|west) \S+( \S+)+", "order": r"(north|south|east|west)( \S+)+",
    "centre": r"(north|south|east|west) \S+( \S+)+", "ends": r"(north|south|east|west)( \S+)+ :( \S+)+",
    "macros": r"\S+( \S+)*", "halo": r"\S+", "scan": r"\S+ \S+ \S+", "chains": r"\S+ \S+ \S+",
}
rules = []
unparsed = []
for number, line in enumerate(read_lines(args.targets), 1):
    text = line.split("#")[0].strip()
    if not text:
        continue
    kind, _, rest = text.partition(" ")
    if kind not in shapes or not re.fullmatch(shapes[kind], " ".join(rest.split())):
        unparsed.append(f"{args.targets}:{number}: {text}")
    else:
        rules.append((kind, rest.split()))
check("targets parsed", unparsed)
if failures:
    finish()

if not os.path.isfile(args.odb):
    check(f"read {args.odb}", ["no such file"])
    finish()
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    check(f"read {args.odb}", [str(error)])
    finish()
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    check(f"read {args.odb}", ["no block in the database"])
    finish()

scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / scale


def floats(text):
    return [float(value) for value in text.split()]


# die and core as the flow set them
if "DIE_AREA" in settings:
    wanted = floats(settings["DIE_AREA"])
    found = [microns(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    check("die area as DIE_AREA", [] if all(abs(a - b) < 0.01 for a, b in zip(wanted, found)) else [f"{found} against {wanted}"])
if "CORE_AREA" in settings:
    wanted = floats(settings["CORE_AREA"])
    found = [microns(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check("core area as CORE_AREA", [] if all(abs(a - b) < 0.3 for a, b in zip(wanted, found)) else [f"{found} against {wanted}"])

ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    boxes = [box for pin in pins for box in pin.getBoxes()]
    ports[bterm.getName()] = boxes


def edge_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def along(side, box):
    return (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2


def glob(pattern):
    """A pattern in which * and ? are wild and brackets stand for themselves, as in bus names."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def matching(patterns):
    return sorted(name for name in ports if any(glob(pattern).fullmatch(name) for pattern in patterns))


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


instances = list(block.getInsts())
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
macros = [inst for inst in instances if inst.getMaster().isBlock()]
sided = set()

for kind, words in rules:
    if kind == "aspect":
        width, height, tolerance = map(float, words)
        ratio = die.dx() / die.dy()
        check(f"aspect {width:g}:{height:g}", [] if abs(ratio - width / height) <= tolerance else [f"width over height is {ratio:.3f}"])

    elif kind == "utilization":
        target, tolerance = map(float, words)
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
        percent = 100 * area / (core.dx() * core.dy())
        check(f"utilization {target:g} % +- {tolerance:g}", [] if abs(percent - target) <= tolerance else [f"{percent:.1f} % of the core"])

    elif kind == "keepout":
        margin = float(words[0]) * scale
        close = [inst.getName() for inst in cells if inst.isPlaced() and (
            inst.getBBox().xMin() < die.xMin() + margin or inst.getBBox().xMax() > die.xMax() - margin or
            inst.getBBox().yMin() < die.yMin() + margin or inst.getBBox().yMax() > die.yMax() - margin)]
        unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
        check(f"keepout {words[0]} um from the die edge", [f"{name} is inside the keep-out" for name in close] +
              [f"{name} is not placed" for name in unplaced])

    elif kind == "layers":
        bottom, top = words
        problems = [f"{key} is {settings.get(key)}, not {wanted}" for key, wanted in
                    (("MIN_ROUTING_LAYER", bottom), ("MAX_ROUTING_LAYER", top)) if settings.get(key) != wanted]
        tech = db.getTech()
        low, high = tech.findLayer(bottom).getRoutingLevel(), tech.findLayer(top).getRoutingLevel()
        for name, boxes in ports.items():
            for box in boxes:
                if not low <= box.getTechLayer().getRoutingLevel() <= high:
                    problems.append(f"pin {name} is on {box.getTechLayer().getName()}")
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() in ("POWER", "GROUND") or wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layer = decoder.getLayer()
                    if layer is not None and not low <= layer.getRoutingLevel() <= high:
                        problems.append(f"net {net.getName()} has wire on {layer.getName()}")
                        break
        check(f"routing layers {bottom} to {top}", problems)

    elif kind == "supply_pins":
        problems = []
        found = 0
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    found += 1
                    if box.getTechLayer().getName() != words[0]:
                        problems.append(f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}")
        check(f"supply pins on {words[0]}", problems if found else ["no supply pins"])

    elif kind == "side":
        side, layer, patterns = words[0], words[1], words[2:]
        names = matching(patterns)
        problems = [f"{pattern} matches no port" for pattern in patterns if not matching([pattern])]
        for name in names:
            sided.add(name)
            if not ports[name]:
                problems.append(f"{name} is not placed")
            for box in ports[name]:
                if edge_of(box) != side or box.getTechLayer().getName() != layer:
                    problems.append(f"{name} is on the {edge_of(box)} edge on {box.getTechLayer().getName()}")
        check(f"side {side} {layer}: {len(names)} pins", problems)

    elif kind == "order":
        side, buses = words[0], words[1:]
        keyed = []
        problems = []
        for bus in buses:
            found = re.fullmatch(r"(\w+)/(\d+)(?:%(\d+))?", bus)
            if not found:
                problems.append(f"{bus} is not BUS/DIVISOR or BUS/DIVISOR%MODULO")
                continue
            divisor, modulo = int(found.group(2)), int(found.group(3) or 1 << 30)
            names = matching([f"{found.group(1)}[*]"])
            if not names:
                problems.append(f"{found.group(1)} matches no port")
            keyed += [((bit_of(name) % modulo) // divisor, along(side, box), name) for name in names for box in ports[name][:1]]
        keyed.sort(key=lambda item: item[1])
        for before, after in zip(keyed, keyed[1:]):
            if after[0] < before[0]:
                problems.append(f"{after[2]} (group {after[0]}) follows {before[2]} (group {before[0]})")
        check(f"order along {side}: {' '.join(buses)}", problems)

    elif kind == "centre":
        side, share, patterns = words[0], float(words[1]), words[2:]
        middle = (die.xMin() + die.xMax()) / 2 if side in ("north", "south") else (die.yMin() + die.yMax()) / 2
        length = die.dx() if side in ("north", "south") else die.dy()
        names = matching(patterns)
        problems = [f"{pattern} matches no port" for pattern in patterns if not matching([pattern])]
        problems += [f"{name} is {microns(along(side, box) - middle):.1f} um from the middle" for name in names
                     for box in ports[name][:1] if abs(along(side, box) - middle) > share / 100 * length]
        check(f"centre of {side} within {share:g} %", problems)

    elif kind == "ends":
        side = words[0]
        split = words.index(":")
        inner, outer = matching([f"{bus}*" for bus in words[1:split]]), matching(words[split + 1:])
        problems = [f"{pattern} matches no port" for pattern in words[split + 1:] if not matching([pattern])]
        span = [along(side, box) for name in inner for box in ports[name][:1]]
        if not span:
            problems.append("the inner buses match no port")
        else:
            problems += [f"{name} lies inside the span of {' '.join(words[1:split])}" for name in outer
                         for box in ports[name][:1] if min(span) <= along(side, box) <= max(span)]
        check(f"ends of {side}", problems)

    elif kind == "halo":
        margin = int(float(words[0]) * scale)
        problems = []
        for macro in macros:
            box = macro.getBBox()
            problems += [f"{inst.getName()} lies within {words[0]} um of {macro.getName()}" for inst in cells
                         if inst.isPlaced() and inst.getBBox().xMax() > box.xMin() - margin and
                         inst.getBBox().xMin() < box.xMax() + margin and inst.getBBox().yMax() > box.yMin() - margin and
                         inst.getBBox().yMin() < box.yMax() + margin]
        if not macros:
            notes.append("no macros to keep cells from")
        check(f"halo {words[0]} um around macros", problems)

    elif kind == "macros":
        problems = [f"{inst.getName()} is {inst.getOrient()}" for inst in macros if inst.getOrient() not in words]
        problems += [f"{inst.getName()} is not placed" for inst in macros if not inst.isPlaced()]
        if not macros:
            notes.append("no macros to orient")
        check(f"macro orientation {' '.join(words)}", problems)

    elif kind == "scan":
        pattern, share, enable = words[0], float(words[1]), words[2]
        flops = [inst for inst in cells if inst.getMaster().isSequential() and re.match(r"(DFF|SDF)", inst.getMaster().getName())]
        scan = [inst for inst in flops if glob(pattern).fullmatch(inst.getMaster().getName())]
        problems = [] if flops and 100 * len(scan) >= share * len(flops) else [f"{len(scan)} of {len(flops)} flops are scan flops"]
        loose = [inst.getName() for inst in scan if inst.findITerm(enable) is None or inst.findITerm(enable).getNet() is None]
        problems += [f"{name} has no net on {enable}" for name in loose]
        check(f"scan flops {share:g} % of {len(flops)}, {enable} connected", problems)

    elif kind == "chains":
        count, data_pin, output_pin = int(words[0]), words[1], words[2]
        scan = [inst for inst in cells if inst.findITerm(data_pin) is not None and inst.getMaster().isSequential()]
        stitched = [inst for inst in scan if inst.findITerm(data_pin).getNet() is not None]
        if not stitched:
            notes.append(f"chains not stitched yet: no {data_pin} of {len(scan)} scan flops has a net")
            check(f"chains {count}", [])
            continue
        problems = []
        reached = set()
        for chain in range(count):
            start = block.findBTerm(f"scan_in[{chain}]")
            net = start.getNet() if start else None
            if net is None:
                problems.append(f"scan_in[{chain}] drives nothing")
                continue
            length = 0
            while True:
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) > 1:
                    problems.append(f"chain {chain} net {net.getName()} has {len(drivers)} drivers")
                if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
                    break
                step = chain_step(net, data_pin, output_pin, chain, reached)
                if step is None:
                    problems.append(f"chain {chain} breaks after {length} flops at net {net.getName()}")
                    break
                inst, net = step
                if inst is not None:
                    reached.add(inst.getName())
                    length += inst.findITerm(data_pin) is not None
        reached = {name for name in reached if block.findInst(name).findITerm(data_pin) is not None}
        missing = len(scan) - len(reached)
        if missing:
            problems.append(f"{missing} scan flops are on no chain")
        check(f"chains {count}", problems)

unsided = sorted(set(ports) - sided)
if any(kind == "side" for kind, _ in rules):
    check("every port on a stated side", [f"{name} is on no side rule" for name in unsided])

finish()
