#!/usr/bin/env python3
"""Compares two releases of the partition views pin by pin, as reStructuredText for the integration notes."""

import argparse
import re
import sys


class ViewError(Exception):
    pass


def read_lef(path):
    """Returns (size, {pin: (direction, use, {layer: sorted rects})})."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as f:
        for lineno, raw in enumerate(f, 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(';').split()
            if words[0] == 'MACRO':
                if in_macro:
                    raise ViewError(f"{path}:{lineno}: a second MACRO")
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = ['', '', {}]
            elif pin is not None and words[0] == 'DIRECTION':
                pins[pin][0] = words[1]
            elif pin is not None and words[0] == 'USE':
                pins[pin][1] = words[1]
            elif pin is not None and words[0] == 'LAYER':
                layer = words[1]
                pins[pin][2].setdefault(layer, [])
            elif pin is not None and words[0] == 'RECT' and layer is not None:
                pins[pin][2][layer].append(tuple(float(w) for w in words[1:5]))
            elif pin is not None and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
    if size is None or not pins:
        raise ViewError(f"{path}: no MACRO with SIZE and PIN found")
    return size, {p: (d, u, {l: sorted(r) for l, r in s.items()}) for p, (d, u, s) in pins.items()}


GROUP = re.compile(r'^\s*([A-Za-z_0-9]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTR = re.compile(r'^\s*([A-Za-z_0-9]+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\s*\((.*)$')
TABLES = ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')


def read_lib(path):
    """Returns {pin: {'capacitance': x, 'max_transition': y, 'groups': {(related, type, sense): {table: max}}}}.

    Bus members are pins of their own (pin(NAME[i]) inside bus()), named as the model names them."""
    pins = {}
    stack = []
    values = None
    with open(path) as f:
        text = f.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for lineno, line in enumerate(text.split('\n'), 1):
        if values is not None:
            values[1].append(line)
            if ');' in line:
                close_values(values, stack, path, lineno)
                values = None
            continue
        if not line.strip():
            continue
        m = GROUP.match(line)
        if m:
            stack.append([m.group(1), m.group(2), {}])
            kind, name = m.group(1), m.group(2)
            if kind == 'pin':
                pins.setdefault(name, {'capacitance': None, 'max_transition': None, 'groups': {}})
            continue
        if line.strip() == '}':
            if not stack:
                raise ViewError(f"{path}:{lineno}: unbalanced brace")
            kind, name, attrs = stack.pop()
            if kind == 'timing':
                pin = innermost(stack, 'pin')
                if pin is None:
                    continue
                key = (attrs.get('related_pin', ''), attrs.get('timing_type', 'combinational'),
                       attrs.get('timing_sense', ''))
                group = pins[pin]['groups'].setdefault(key, {})
                for table, v in attrs.get('_tables', {}).items():
                    group[table] = max(group.get(table, v), v)
            continue
        m = VALUES.match(line)
        if m:
            values = [stack[-1][0] if stack else '', [m.group(1)]]
            if ');' in m.group(1):
                close_values(values, stack, path, lineno)
                values = None
            continue
        m = ATTR.match(line)
        if m:
            if not stack:
                raise ViewError(f"{path}:{lineno}: an attribute outside every group")
            stack[-1][2][m.group(1)] = m.group(2)
            if stack[-1][0] == 'pin' and m.group(1) in ('capacitance', 'max_transition'):
                pins[stack[-1][1]][m.group(1)] = float(m.group(2))
            continue
        if re.match(r'^\s*[A-Za-z_0-9]+\s*\(.*\)\s*;\s*$', line):
            continue  # complex attributes such as index_1 or capacitive_load_unit
        raise ViewError(f"{path}:{lineno}: line not understood: {line.strip()[:60]}")
    if stack or values is not None:
        raise ViewError(f"{path}: the file ends inside a group")
    if not pins:
        raise ViewError(f"{path}: no pin found")
    return pins


def innermost(stack, kind):
    for k, name, _ in reversed(stack):
        if k == kind:
            return name
    return None


def close_values(values, stack, path, lineno):
    table, lines = values
    numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', ' '.join(lines).split(');')[0])
    if not numbers:
        raise ViewError(f"{path}:{lineno}: a values() table with no number")
    if table in TABLES and len(stack) >= 2 and stack[-2][0] == 'timing':
        tables = stack[-2][2].setdefault('_tables', {})
        v = max(float(n) for n in numbers)
        tables[table] = max(tables.get(table, v), v)


def fold(rows):
    """Folds rows whose pin names differ only by a bus index and whose figures agree."""
    folded = {}
    for pin, rest in rows:
        m = re.match(r'^(.*)\[(\d+)\]$', pin)
        base = m.group(1) if m else pin
        folded.setdefault((base, rest), []).append(int(m.group(2)) if m else None)
    out = []
    for (base, rest), bits in folded.items():
        if bits == [None]:
            out.append((base, rest))
        else:
            bits = sorted(b for b in bits if b is not None)
            name = f"{base}[{bits[0]}]" if len(bits) == 1 else f"{base}[{len(bits)} bits, {bits[0]} to {bits[-1]}]"
            out.append((name, rest))
    return sorted(out)


def compare_lef(old, new):
    (osize, opins), (nsize, npins) = old, new
    lines = []
    if osize != nsize:
        lines.append(f"- size: {osize[0]:g} x {osize[1]:g} um to {nsize[0]:g} x {nsize[1]:g} um")
    else:
        lines.append(f"- size: {nsize[0]:g} x {nsize[1]:g} um, unchanged")
    added = sorted(set(npins) - set(opins))
    removed = sorted(set(opins) - set(npins))
    changed = []
    for pin in sorted(set(opins) & set(npins)):
        o, n = opins[pin], npins[pin]
        what = []
        if o[0] != n[0]:
            what.append(f"direction {o[0]} to {n[0]}")
        if o[1] != n[1]:
            what.append(f"use {o[1]} to {n[1]}")
        if sorted(o[2]) != sorted(n[2]):
            what.append(f"layers {','.join(sorted(o[2]))} to {','.join(sorted(n[2]))}")
        elif o[2] != n[2]:
            what.append("shapes moved")
        if what:
            changed.append((pin, '; '.join(what)))
    lines.append(f"- pins: {len(npins)} ({len(opins)} before); {len(added)} added, {len(removed)} removed, "
                 f"{len(changed)} changed, {len(set(opins) & set(npins)) - len(changed)} unchanged")
    for name, _ in fold([(p, '') for p in added]):
        lines.append(f"  - added: {name}")
    for name, _ in fold([(p, '') for p in removed]):
        lines.append(f"  - removed: {name}")
    for name, what in fold(changed):
        lines.append(f"  - {name}: {what}")
    return lines


def bus_of(pin):
    m = re.match(r'^(.*)\[(\d+)\]$', pin)
    return m.group(1) if m else pin


def compare_lib(old, new, threshold):
    """Rows by port (a bus folded) and figure: (port, figure, bits, bits moved, smallest and largest move)."""
    moves = {}
    notes = []
    for pin in sorted(set(old) | set(new)):
        if pin not in old or pin not in new:
            notes.append((pin, 'added' if pin in new else 'removed'))
            continue
        o, n = old[pin], new[pin]
        figures = []
        for key in sorted(set(o['groups']) | set(n['groups'])):
            related, ttype, _ = key
            og, ng = o['groups'].get(key), n['groups'].get(key)
            if og is None or ng is None:
                notes.append((pin, f"{ttype} from {related or 'none'} {'added' if og is None else 'removed'}"))
                continue
            for table in TABLES:
                if table in og and table in ng:
                    name = f"{ttype}{' from ' + related if related else ''}, largest {table}"
                    figures.append((name, ng[table] - og[table]))
        for attr in ('capacitance', 'max_transition'):
            if o[attr] is not None and n[attr] is not None:
                figures.append((attr, n[attr] - o[attr]))
            elif o[attr] != n[attr]:
                notes.append((pin, f"{attr} {o[attr]} to {n[attr]}"))
        for name, d in figures:
            moves.setdefault((bus_of(pin), name), []).append(d)
    rows = []
    for (port, name), ds in sorted(moves.items()):
        limit = threshold if name not in ('capacitance',) else threshold / 10
        moved = [d for d in ds if abs(d) > limit]
        rows.append((port, name, len(ds), len(moved), min(ds), max(ds)))
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old-lef', required=True)
    parser.add_argument('--new-lef', required=True)
    parser.add_argument('--old-lib', action='append', default=[])
    parser.add_argument('--new-lib', action='append', default=[])
    parser.add_argument('--ps', type=float, default=1.0, help='smallest move listed, in the models\' time unit')
    parser.add_argument('--all', action='store_true', help='list unmoved figures too')
    args = parser.parse_args()
    if len(args.old_lib) != len(args.new_lib):
        parser.error('give as many --old-lib as --new-lib')
    try:
        print(f"Abstract: {args.old_lef} against {args.new_lef}")
        print()
        print('\n'.join(compare_lef(read_lef(args.old_lef), read_lef(args.new_lef))))
        for old, new in zip(args.old_lib, args.new_lib):
            rows, notes = compare_lib(read_lib(old), read_lib(new), args.ps)
            print()
            print(f"Model: {old} against {new}; a bit counts as moved beyond {args.ps:g} ps "
                  f"(capacitance beyond {args.ps / 10:g} fF)")
            print()
            print(f"{'port':<24} {'figure':<58} {'bits':>5} {'moved':>5} {'from':>8} {'to':>8}")
            for port, name, bits, moved, lo, hi in rows:
                if moved or args.all:
                    print(f"{port:<24} {name:<58} {bits:>5} {moved:>5} {lo:>+8.2f} {hi:>+8.2f}")
            for pin, note in fold(notes):
                print(f"- {pin}: {note}")
    except (ViewError, OSError, ValueError, IndexError) as e:
        print(f"view_compare: {e}", file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
