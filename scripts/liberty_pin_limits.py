#!/usr/bin/env python3
"""Give every input pin of a partition's Liberty model a max_transition.

OpenSTA's write_timing_model writes no limits on a model's pins, so the top's repair and sign-off saw
no slew limit at the partition's inputs: in top run 16's global routing, the flow's own parasitics put
ring_rst_n at 1.8 ns and ring_clk at 349 ps on the partitions' pins, while the partition was built and
signed off with each input driven by a BUFx2 (the lane's constraints). The limit given here is the one
that the partition's own first cells carry, the cells' default_max_transition at SS (320 ps), so that
the top repairs such nets and its sign-off checks them as it checks the pins of its own cells.

Usage: liberty_pin_limits.py --max-transition PS FILE [FILE ...]   (rewrites each file in place)

The partition views under views/tical_lane are written by flow/tical_lane/views.tcl, put in order by
scripts/liberty_order.py and then passed through this step (mk/handoff.mk, mk/lane.mk).
"""

import argparse
import re
import sys

PIN_HEAD = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*(\w+)\s*;\s*$')
LIMIT = re.compile(r'^\s*max_transition\s*:')


def add_limits(lines, limit):
    """Lines with a max_transition after the direction of each input pin that has none; the count."""
    out = []
    added = 0
    pins = 0
    in_pin = False
    has_limit = False
    direction_at = None
    direction_indent = ''
    depth_at_pin = 0
    depth = 0
    for line in lines:
        head = PIN_HEAD.match(line)
        if head and not in_pin:
            in_pin = True
            has_limit = False
            direction_at = None
            depth_at_pin = depth
            pins += 1
        elif in_pin and depth == depth_at_pin + 1:
            direction = DIRECTION.match(line)
            if direction and direction.group(2) == 'input':
                direction_at = len(out)
                direction_indent = direction.group(1)
            if LIMIT.match(line):
                has_limit = True
        out.append(line)
        depth += line.count('{') - line.count('}')
        if in_pin and depth == depth_at_pin:
            in_pin = False
            if direction_at is not None and not has_limit:
                out.insert(direction_at + 1, f'{direction_indent}max_transition : {limit:g};\n')
                added += 1
        if depth < 0:
            raise ValueError('closing brace without a group')
    if depth != 0:
        raise ValueError('a group is not closed')
    if pins == 0:
        raise ValueError('no pin group')
    return out, added


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument('--max-transition', type=float, required=True, help='limit in the library time unit')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args(argv)
    if args.max_transition <= 0:
        print('liberty_pin_limits: the limit must be positive', file=sys.stderr)
        return 1
    for path in args.files:
        with open(path) as handle:
            lines = handle.readlines()
        try:
            out, added = add_limits(lines, args.max_transition)
        except ValueError as error:
            print(f'liberty_pin_limits: {path}: {error}', file=sys.stderr)
            return 1
        if added:
            with open(path, 'w') as handle:
                handle.writelines(out)
        print(f'liberty_pin_limits: {path}: max_transition {args.max_transition:g} on {added} input pins')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
