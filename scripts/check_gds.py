import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition-lef", required=True)
    return parser.parse_args()


def def_placements(path, master):
    units = None
    design = None
    placed = {}
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.search(line)
                if match and match.group(2) == master:
                    name, _, x, y, orient = match.groups()
                    placed[name.replace("\\", "")] = (int(x), int(y), orient)
    if units is None or design is None:
        raise SystemExit(f"{path}: no DESIGN or UNITS line")
    return design, {name: (x / units, y / units, orient) for name, (x, y, orient) in placed.items()}


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


# DEF gives the lower-left corner of the placed outline, GDS the cell origin's displacement
def expected_trans(x, y, orient, width, height):
    table = {
        "N": (db.DTrans.R0, x, y),
        "S": (db.DTrans.R180, x + width, y + height),
        "FN": (db.DTrans.M90, x + width, y),
        "FS": (db.DTrans.M0, x, y + height),
    }
    if orient not in table:
        raise SystemExit(f"orientation {orient} is not handled")
    rotation, dx, dy = table[orient]
    return db.DTrans(rotation, db.DVector(dx, dy))


def fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        children[name] = children.get(name, 0) + inst.size()
    return cell.dbbox().to_s(), shapes, children


def main():
    args = parse_args()
    failures = []

    design, placements = def_placements(args.def_file, args.partition)
    width, height = lef_size(args.partition_lef, args.partition)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {' '.join(tops)}")
    if tops != [design]:
        failures.append(f"the GDS's top cell is {tops}, the DEF's design {design}")

    top = layout.cell(design)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        failures.append(f"{design} or {args.partition} is missing from the GDS")
    else:
        # partition content against its own GDS
        lane_layout = db.Layout()
        lane_layout.read(args.partition_gds)
        lane_cell = lane_layout.cell(args.partition)
        if lane_cell is None:
            failures.append(f"{args.partition_gds} holds no {args.partition}")
        else:
            merged = fingerprint(layout, partition)
            own = fingerprint(lane_layout, lane_cell)
            print(f"{args.partition}: bbox {merged[0]}, {sum(merged[1].values())} shapes, "
                  f"{sum(merged[2].values())} instances")
            if merged != own:
                failures.append(f"{args.partition} in the top differs from {args.partition_gds}")

        # instances by name
        found = []
        for inst in top.each_inst():
            if inst.cell_index != partition.cell_index():
                continue
            if inst.is_regular_array():
                failures.append(f"{args.partition} is placed as an array")
            found.append(inst.dcplx_trans)
        unmatched = list(found)
        print(f"{'instance':12} {'x um':>10} {'y um':>10} orient  in GDS")
        for name in sorted(placements):
            x, y, orient = placements[name]
            want = db.DCplxTrans(expected_trans(x, y, orient, width, height))
            hit = next((trans for trans in unmatched if trans == want), None)
            if hit is not None:
                unmatched.remove(hit)
            print(f"{name:12} {x:10.3f} {y:10.3f} {orient:6}  {'yes' if hit is not None else 'NO'}")
            if hit is None:
                failures.append(f"{name} has no {args.partition} at its DEF place in the GDS")
        for trans in unmatched:
            failures.append(f"{args.partition} at {trans} has no DEF instance")
        if not placements:
            failures.append(f"the DEF places no {args.partition}")

    for failure in failures:
        print(f"error: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
