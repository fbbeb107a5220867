#!/usr/bin/env python3
"""Put the timing() groups of every pin of a Liberty model in a fixed order.

OpenSTA's write_timing_model keeps a pin's setup, hold and clock-to-output figures in maps keyed by
the address of the clock edge (ClockEdgeDelays in MakeTimingModel), and writes a pin's timing() groups
in the order of those addresses. A pin related to more than one clock (cal_rst_n; pins related to both
rx_clk and rx_hclk) therefore gets its groups in an order that changes from one session to the next,
while their contents stay the same. This step sorts the timing() groups that share a parent group by
related_pin, timing_type, timing_sense and then by their whole text, and leaves every other line where
it stands, so that two writes of the same database give the same file byte for byte.

Usage: liberty_order.py FILE [FILE ...]   (rewrites each file in place)
       liberty_order.py --check FILE      (exit 1 if FILE is not in the fixed order)

The partition views under views/tical_lane are written by flow/tical_lane/views.tcl and then passed
through this step (mk/handoff.mk, mk/lane.mk).
"""

import re
import sys

TIMING_HEAD = re.compile(r'^\s*timing\s*\(\s*\)\s*\{\s*$')
ATTR = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;\s*$')
SORT_ATTRS = ('related_pin', 'timing_type', 'timing_sense')


class LibertyError(Exception):
    pass


def line_deltas(lines):
    """For each line, its opening minus closing braces outside quoted strings and comments."""
    deltas = []
    in_comment = False
    for lineno, line in enumerate(lines, 1):
        delta = 0
        quoted = False
        i = 0
        while i < len(line):
            if in_comment:
                end = line.find('*/', i)
                if end < 0:
                    break
                in_comment = False
                i = end + 2
                continue
            c = line[i]
            if quoted:
                if c == '\\':
                    i += 1
                elif c == '"':
                    quoted = False
            elif c == '"':
                quoted = True
            elif line.startswith('/*', i):
                in_comment = True
                i += 1
            elif c == '{':
                delta += 1
            elif c == '}':
                delta -= 1
            i += 1
        if quoted and not line.rstrip('\n').endswith('\\'):
            raise LibertyError(f'line {lineno}: string runs past the end of the line')
        deltas.append(delta)
    if in_comment:
        raise LibertyError('a comment is not closed')
    return deltas


def group_end(deltas, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for i in range(start, len(deltas)):
        depth += deltas[i]
        if depth == 0:
            return i
        if depth < 0:
            break
    raise LibertyError(f'line {start + 1}: group is not closed')


def sort_key(block):
    attrs = {}
    depth = 0
    for line, delta in zip(block, line_deltas(block)):
        if depth == 1:
            match = ATTR.match(line)
            if match and match.group(1) in SORT_ATTRS:
                attrs[match.group(1)] = match.group(2)
        depth += delta
    return tuple(attrs.get(name, '') for name in SORT_ATTRS) + (''.join(block),)


def order(lines, deltas=None, start=0, stop=None):
    """Sort the timing() groups among the direct children of lines[start:stop], recursively."""
    if deltas is None:
        deltas = line_deltas(lines)
    stop = len(lines) if stop is None else stop
    out = []
    slots = []      # indexes in out where a timing group stood
    blocks = []
    i = start
    while i < stop:
        line = lines[i]
        if deltas[i] > 0:
            end = group_end(deltas, i)
            if end >= stop:
                raise LibertyError(f'line {i + 1}: group runs past its parent')
            body = [line] + order(lines, deltas, i + 1, end) + [lines[end]]
            if TIMING_HEAD.match(line):
                slots.append(len(out))
                blocks.append(body)
                out.append(None)
            else:
                out.append(body)
            i = end + 1
        elif deltas[i] < 0:
            raise LibertyError(f'line {i + 1}: closing brace without a group')
        else:
            out.append([line])
            i += 1
    for slot, block in zip(slots, sorted(blocks, key=sort_key)):
        out[slot] = block
    return [line for part in out for line in part]


def main(argv):
    check = False
    if argv and argv[0] == '--check':
        check = True
        argv = argv[1:]
    if not argv:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        print('usage: liberty_order.py [--check] FILE [FILE ...]', file=sys.stderr)
        return 2
    status = 0
    for path in argv:
        with open(path) as handle:
            lines = handle.readlines()
        try:
            if not any(TIMING_HEAD.match(line) for line in lines):
                raise LibertyError('no timing() group')
            ordered = order(lines)
        except LibertyError as error:
            print(f'liberty_order: {path}: {error}', file=sys.stderr)
            return 1
        if check:
            if ordered != lines:
                print(f'liberty_order: {path}: timing groups are not in the fixed order')
                status = 1
            else:
                print(f'liberty_order: {path}: in order')
        elif ordered != lines:
            with open(path, 'w') as handle:
                handle.writelines(ordered)
            print(f'liberty_order: {path}: reordered')
        else:
            print(f'liberty_order: {path}: already in order')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
