"""Tests of scripts/view_compare.py on the hand-written cases in tests/cases."""

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
SCRIPT = os.path.join(ROOT, 'scripts', 'view_compare.py')


def run(*names):
    args = [sys.executable, SCRIPT, '--old-lef', os.path.join(CASES, 'view_compare_old.lef'),
            '--new-lef', os.path.join(CASES, names[0])]
    for old, new in zip(names[1::2], names[2::2]):
        args += ['--old-lib', os.path.join(CASES, old), '--new-lib', os.path.join(CASES, new)]
    return subprocess.run(args, capture_output=True, text=True)


class ViewCompare(unittest.TestCase):
    def test_same_files_move_nothing(self):
        r = run('view_compare_old.lef', 'view_compare_old.lib', 'view_compare_old.lib')
        self.assertEqual(r.returncode, 0, r.stderr)
        self.assertIn('0 changed, 3 unchanged', r.stdout)
        table = r.stdout.split('port ')[1].splitlines()[1:]
        self.assertEqual([line for line in table if line.strip()], [])

    def test_moves_are_listed(self):
        r = run('view_compare_new.lef', 'view_compare_old.lib', 'view_compare_new.lib')
        self.assertEqual(r.returncode, 0, r.stderr)
        self.assertIn('a[1]: shapes moved', r.stdout)
        self.assertIn('z: layers M5 to M6', r.stdout)
        self.assertRegex(r.stdout, r'a\s+setup_rising from clk, largest rise_constraint\s+2\s+1\s+\+0\.00\s+\+20\.00')
        self.assertRegex(r.stdout, r'z\s+rising_edge from clk, largest cell_rise\s+1\s+1\s+\+2\.00\s+\+2\.00')
        self.assertIn('z: max_transition None to 320.0', r.stdout)

    def test_cut_model_fails(self):
        r = run('view_compare_old.lef', 'view_compare_old.lib', 'view_compare_cut.lib')
        self.assertEqual(r.returncode, 1)
        self.assertIn('line not understood', r.stderr)

    def test_missing_file_fails(self):
        r = run('view_compare_missing.lef')
        self.assertEqual(r.returncode, 1)


if __name__ == '__main__':
    unittest.main()
