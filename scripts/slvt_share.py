import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Share of SLVT cells in one level of an ASAP7 design.")
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of the cells in percent")
args = parser.parse_args()


def verdict(good):
    print("PASS" if good else "FAIL")
    sys.stdout.flush()
    os._exit(0 if good else 1)


def fail(text):
    print(f"FAIL {text}")
    verdict(False)


if not os.path.isfile(args.odb):
    fail(f"{args.odb} not found")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    fail(f"{args.odb} unreadable: {error}")
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{args.odb} holds no block")

# threshold flavor from the ASAP7 cell name suffix
flavors = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
suffix = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Fill, decap and tap cells carry no logic and are left out, as are macros and partitions.
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
count = {flavor: 0 for flavor in flavors.values()}
area = {flavor: 0 for flavor in flavors.values()}
skipped = 0
unknown = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.isFiller() or physical.match(name):
        skipped += 1
        continue
    found = suffix.search(name)
    if not found:
        unknown[name] = unknown.get(name, 0) + 1
        continue
    flavor = flavors[found.group(1)]
    count[flavor] += 1
    area[flavor] += master.getWidth() * master.getHeight()

print(f"database {args.odb}")
print(f"design {block.getName()}")
if unknown:
    for name, number in sorted(unknown.items()):
        print(f"FAIL no threshold flavor in master {name} ({number} cells)")
    verdict(False)

cells = sum(count.values())
total_area = sum(area.values())
if cells == 0:
    fail("no logic cells in the database")
um2 = block.getDbUnitsPerMicron() ** 2
print(f"cells {cells}, left out {skipped} macros and fill, decap and tap cells")
print(f"{'flavor':<6} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
for flavor in flavors.values():
    print(f"{flavor:<6} {count[flavor]:8d} {100 * count[flavor] / cells:6.2f}% {area[flavor] / um2:10.1f} {100 * area[flavor] / total_area:6.2f}%")

share = 100 * count["SLVT"] / cells
good = share <= args.limit
print(f"{'pass' if good else 'FAIL'} SLVT {share:.2f} % of cells, limit {args.limit:g} % "
      f"(area share {100 * area['SLVT'] / total_area:.2f} %, not judged)")
verdict(good)
