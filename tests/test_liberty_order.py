import itertools
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'scripts'))

import liberty_order as lo

CASE = ROOT / 'tests' / 'cases' / 'liberty_order_shuffled.lib'
VIEWS = ROOT / 'views' / 'tical_lane'


def timing_blocks(lines):
    """The timing() groups of lines, each as a tuple of its lines, in file order."""
    blocks = []
    i = 0
    while i < len(lines):
        if lo.TIMING_HEAD.match(lines[i]):
            end = lo.group_end(lo.line_deltas(lines), i)
            blocks.append(tuple(lines[i:end + 1]))
            i = end + 1
        else:
            i += 1
    return blocks


def related(lines):
    return [next(l.split('"')[1] for l in block if 'related_pin' in l) for block in timing_blocks(lines)]


class LibertyOrderTest(unittest.TestCase):
    def setUp(self):
        self.lines = CASE.read_text().splitlines(keepends=True)

    def test_sorts_by_related_pin_then_type(self):
        ordered = lo.order(self.lines)
        self.assertEqual(related(ordered), ['cal_clk', 'rx_clk', 'rx_clk', 'rx_hclk', 'cal_clk', 'cal_clk'])
        types = [next(l.split(':')[1].strip(' ;\n') for l in b if 'timing_type' in l)
                 for b in timing_blocks(ordered)]
        self.assertEqual(types[-2:], ['hold_rising', 'setup_rising'])

    def test_keeps_every_line(self):
        self.assertEqual(sorted(lo.order(self.lines)), sorted(self.lines))

    def test_any_written_order_gives_one_file(self):
        # every order of cal_rst_n's two groups and of sum_data[0]'s two groups gives the same output
        first = lo.order(self.lines)
        head = [i for i, l in enumerate(self.lines) if lo.TIMING_HEAD.match(l)]
        deltas = lo.line_deltas(self.lines)
        spans = [(i, lo.group_end(deltas, i) + 1) for i in head]
        pairs = [(spans[0], spans[1]), (spans[2], spans[3]), (spans[4], spans[5])]
        for swaps in itertools.product((False, True), repeat=3):
            lines = list(self.lines)
            for swap, (a, b) in reversed(list(zip(swaps, pairs))):
                if swap:
                    lines[a[0]:b[1]] = lines[b[0]:b[1]] + lines[a[1]:b[0]] + lines[a[0]:a[1]]
            self.assertEqual(lo.order(lines), first)

    def test_check_fails_on_the_written_order(self):
        result = subprocess.run([sys.executable, str(ROOT / 'scripts' / 'liberty_order.py'), '--check', str(CASE)],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('not in the fixed order', result.stdout)

    def test_rewrite_then_check_passes(self):
        with tempfile.TemporaryDirectory() as tmp:
            path = Path(tmp) / 'case.lib'
            path.write_text(CASE.read_text())
            script = str(ROOT / 'scripts' / 'liberty_order.py')
            subprocess.run([sys.executable, script, str(path)], check=True, capture_output=True)
            result = subprocess.run([sys.executable, script, '--check', str(path)], capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_unclosed_group_fails(self):
        with tempfile.TemporaryDirectory() as tmp:
            path = Path(tmp) / 'broken.lib'
            path.write_text(''.join(self.lines[:-3]))
            result = subprocess.run([sys.executable, str(ROOT / 'scripts' / 'liberty_order.py'), str(path)],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)
            self.assertIn('not closed', result.stderr)

    def test_file_without_timing_fails(self):
        with tempfile.TemporaryDirectory() as tmp:
            path = Path(tmp) / 'empty.lib'
            path.write_text('library (x) {\n}\n')
            result = subprocess.run([sys.executable, str(ROOT / 'scripts' / 'liberty_order.py'), '--check', str(path)],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)

    def test_committed_views_are_in_order(self):
        for corner in ('slow', 'typical', 'fast'):
            lines = (VIEWS / f'tical_lane_{corner}.lib').read_text().splitlines(keepends=True)
            self.assertEqual(lo.order(lines), lines, f'tical_lane_{corner}.lib')


if __name__ == '__main__':
    unittest.main()


import liberty_pin_limits as lpl


class LibertyPinLimitsTest(unittest.TestCase):
    def setUp(self):
        self.lines = CASE.read_text().splitlines(keepends=True)

    def test_every_input_pin_gets_one_limit(self):
        out, added = lpl.add_limits(self.lines, 320)
        self.assertEqual(added, 2)  # cal_rst_n and coef_valid; sum_data[0] is an output
        text = ''.join(out)
        self.assertEqual(text.count('max_transition : 320;'), 2)
        at = out.index('    pin("cal_rst_n") {\n')
        self.assertEqual(out[at + 1:at + 3], ['      direction : input;\n', '      max_transition : 320;\n'])

    def test_outputs_and_buses_get_none(self):
        out, _ = lpl.add_limits(self.lines, 320)
        at = out.index('      pin("sum_data[0]") {\n')
        self.assertNotIn('max_transition', out[at + 1])
        bus = out.index('    bus("sum_data") {\n')
        self.assertFalse(any('max_transition' in line for line in out[bus:bus + 4]))

    def test_second_pass_adds_nothing(self):
        out, _ = lpl.add_limits(self.lines, 320)
        again, added = lpl.add_limits(out, 320)
        self.assertEqual(added, 0)
        self.assertEqual(again, out)

    def test_unclosed_group_fails(self):
        with self.assertRaises(ValueError):
            lpl.add_limits(self.lines[:-2], 320)

    def test_committed_views_carry_the_limit(self):
        for corner in ('slow', 'typical', 'fast'):
            lines = (VIEWS / f'tical_lane_{corner}.lib').read_text().splitlines(keepends=True)
            _, added = lpl.add_limits(lines, 320)
            self.assertEqual(added, 0, f'tical_lane_{corner}.lib has input pins without max_transition')
