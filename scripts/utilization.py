import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="Utilization of a level and, at the top, the widths of its plain channels.")
parser.add_argument("--odb", required=True)
parser.add_argument("--target", type=float, help="planned utilization in percent")
parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the plan in points")
parser.add_argument("--partition", help="master of the hardened partitions whose channels are measured")
parser.add_argument("--max-channel", type=float, default=10.0, help="widest plain channel in um")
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

scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
print(f"database {args.odb}")
print(f"design {block.getName()}")
print(f"die {die.dx() / scale:.3f} x {die.dy() / scale:.3f} um, core {core.dx() / scale:.3f} x {core.dy() / scale:.3f} um")

# cells, macros and fill
# Fill and decap cells are left out of the cell area, because they only occupy what the logic leaves free.
cell_area = 0
cell_count = 0
fill_area = 0
macros = []
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros.append(inst)
    elif master.isFiller() or master.getName().startswith("DECAP"):
        fill_area += area
    else:
        cell_area += area
        cell_count += 1
        if not inst.isPlaced():
            unplaced.append(inst.getName())

macro_area = 0
for inst in macros:
    box = inst.getBBox()
    overlap_x = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()))
    overlap_y = max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
    macro_area += overlap_x * overlap_y

core_area = core.dx() * core.dy()
free_area = core_area - macro_area
um2 = scale * scale
print(f"cells {cell_count}, cell area {cell_area / um2:.1f} um2, fill and decap {fill_area / um2:.1f} um2")
print(f"macros {len(macros)}, macro area in the core {macro_area / um2:.1f} um2")
print(f"core area {core_area / um2:.1f} um2, free of macros {free_area / um2:.1f} um2")
judge("cells placed", cell_count > 0 and not unplaced,
      f"{len(unplaced)} of {cell_count} cells unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
if free_area <= 0:
    judge("core area", False, "no core area outside the macros")
    finish()

utilization = 100 * cell_area / free_area
if args.target is None:
    print(f"utilization {utilization:.2f} % of the core outside macros (no target at this level)")
else:
    judge("utilization", abs(utilization - args.target) <= args.tolerance,
          f"{utilization:.2f} % of the core outside macros, plan {args.target:g} % +- {args.tolerance:g}")

# plain channels between partitions and from partitions to the die edge
if args.partition:
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == args.partition),
                        key=lambda inst: inst.getBBox().xMin())
    if not partitions:
        judge("partitions", False, f"no instance of {args.partition} in {args.odb}")
        finish()
    hard = [inst.getBBox() for inst in macros]
    limit = args.max_channel * scale

    def gap(box, side):
        """Distance from one side of a partition to the nearest macro facing it, or to the die edge."""
        if side == "south":
            return box.yMin() - die.yMin(), "die edge"
        if side == "north":
            above = [(other.yMin() - box.yMax(), "macro") for other in hard
                     if other.xMin() < box.xMax() and other.xMax() > box.xMin() and other.yMin() >= box.yMax()]
            return min(above + [(die.yMax() - box.yMax(), "die edge")])
        facing = [other for other in hard if other.yMin() < box.yMax() and other.yMax() > box.yMin()]
        if side == "west":
            found = [(box.xMin() - other.xMax(), "macro") for other in facing if other.xMax() <= box.xMin()]
            return min(found + [(box.xMin() - die.xMin(), "die edge")])
        found = [(other.xMin() - box.xMax(), "macro") for other in facing if other.xMin() >= box.xMax()]
        return min(found + [(die.xMax() - box.xMax(), "die edge")])

    print(f"partitions {len(partitions)} of {args.partition}")
    print(f"{'instance':<12} {'west':>8} {'east':>8} {'south':>8} {'north':>8}  um, north to the strip's macros and not judged")
    for inst in partitions:
        box = inst.getBBox()
        widths = {side: gap(box, side) for side in ("west", "east", "south")}
        print(f"{inst.getName():<12} " + " ".join(f"{widths[side][0] / scale:8.3f}" for side in ("west", "east", "south"))
              + f" {gap(box, 'north')[0] / scale:8.3f}")
        for side, (width, towards) in widths.items():
            if width < 0:
                judge(f"{inst.getName()} {side}", False, f"overlaps a {towards} by {-width / scale:.3f} um")
            elif width > limit:
                judge(f"{inst.getName()} {side}", False, f"channel to the {towards} is {width / scale:.3f} um")
    widest = max(width for inst in partitions for width, _ in (gap(inst.getBBox(), side) for side in ("west", "east", "south")))
    judge("channels", widest <= limit, f"widest {widest / scale:.3f} um, limit {args.max_channel:g} um")

finish()
