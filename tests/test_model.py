import math
import random
import sys
import unittest
from collections import deque
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import tical_model as tm


def exact_correction(x_prev, x, x_next, cg, co, cs, coef_w):
    gain = Fraction(cg, 2 ** (coef_w + 3))
    offset = Fraction(co * 16, 2 ** coef_w)
    skew = Fraction(cs, 2 ** (coef_w + 3))
    value = 2 * ((1 + gain) * x + offset + skew * (x_next - x_prev) / 2)
    return math.floor(value + Fraction(1, 2))


class FirTest(unittest.TestCase):
    def test_integer_form_matches_definition(self):
        rng = random.Random(7)
        for coef_w in range(5, 9):
            for x_prev, x, x_next, cg, co, cs, y in tm.fir_vectors(1500, rng, coef_w):
                expected = max(-128, min(127, exact_correction(x_prev, x, x_next, cg, co, cs, coef_w)))
                self.assertEqual(y, expected)

    def test_no_saturation_within_48_lsb(self):
        for coef_w in range(5, 9):
            low, high = tm.coef_limits(coef_w)
            for x in range(-48, 49):
                for cg in (low, high):
                    for co in (low, high):
                        for cs in (low, high):
                            for x_prev, x_next in ((-64, 63), (63, -64)):
                                value = exact_correction(x_prev, x, x_next, cg, co, cs, coef_w)
                                self.assertLessEqual(abs(value), 126)

    def test_out_of_range_coefficient_is_refused(self):
        with self.assertRaises(ValueError):
            tm.fir(0, 0, 0, 32, 0, 0, coef_w=6)

    def test_checker_catches_a_wrong_expected_value(self):
        rows = [" ".join(map(str, row)) for row in tm.fir_vectors(20, random.Random(3), 6)]
        self.assertEqual(tm.check_fir(rows, 6), [])
        fields = rows[11].split()
        fields[-1] = str(int(fields[-1]) + 1)
        rows[11] = " ".join(fields)
        self.assertEqual([number for number, _, _ in tm.check_fir(rows, 6)], [12])


class BankTest(unittest.TestCase):
    def test_commit_removes_the_mean_exactly(self):
        rng = random.Random(11)
        for _ in range(300):
            bank = tm.CoefBank()
            for c in bank.shadow:
                c.skew = rng.randint(-6, 6)
            bank.written = tm.ALL_SUB
            bank.rotation = start = rng.randrange(32)
            total = sum(c.skew for c in bank.shadow)
            self.assertTrue(bank.commit())
            self.assertEqual(bank.skew_sat, 0)
            self.assertEqual(sum(c.skew for c in bank.active), 0)
            self.assertEqual(bank.rotation, (start + total % 32) % 32)

    def test_seventeen_steps_down(self):
        bank = tm.CoefBank()
        for index in range(32):
            bank.apply(tm.StepEntry(index, skew=-1 if index < 17 else 0))
        self.assertTrue(bank.apply(tm.StepEntry(commit=1)))
        self.assertEqual(sum(c.skew for c in bank.active), 0)
        self.assertEqual(bank.rotation, 15)
        self.assertEqual(bank.epoch, 1)

    def test_limit_sets_status_and_partial_set_is_refused(self):
        bank = tm.CoefBank()
        for index, c in enumerate(bank.shadow):
            c.skew = bank.high if index == 0 else bank.low
        bank.written = tm.ALL_SUB
        bank.commit()
        self.assertEqual(bank.skew_sat, 1)
        self.assertTrue(all(bank.low <= c.skew <= bank.high for c in bank.active))

        bank = tm.CoefBank()
        bank.rotation = 30
        for index in (4, 9, 17):
            bank.shadow[index].skew = 1
        bank.written = tm.ALL_SUB
        bank.commit()
        self.assertEqual([j for j, c in enumerate(bank.active) if c.skew < 0], [0, 30, 31])

        bank = tm.CoefBank()
        for index in range(31):
            bank.apply(tm.StepEntry(index, gain=1))
        self.assertFalse(bank.apply(tm.StepEntry(commit=1)))
        self.assertEqual(bank.commit_rejected, 1)
        self.assertEqual([c.gain for c in bank.active], [0] * 32)


class FrameTest(unittest.TestCase):
    def test_lock_loss_lasts_32_cycles(self):
        lock = tm.LockState()
        states = [lock.cycle(now not in (40, 100)) for now in range(140)]
        self.assertEqual([now for now in range(1, 140) if states[now] != states[now - 1]], [32, 41, 73, 101, 133])

    def test_extreme_frames_fit_the_entry(self):
        for term in ((-128, -3, -1, 1), (127, 3, 1, 1)):
            frames = tm.FrameControl()
            entries = [frames.cycle([term] * 32, True) for _ in range(3 * 1024)]
            full = [e for e in entries if e and e.valid]
            self.assertTrue(full)
            for entry in full:
                self.assertEqual(tm.SumEntry.unpack(entry.pack()), entry)
                self.assertEqual(entry.count, 1024)

    def test_void_window_and_epoch_at_close(self):
        frames = tm.FrameControl()
        zero = [(0, 0, 0, 0)] * 32
        event = 3 * 1024 + 5 * 32 + 31
        validity = {}
        for now in range(7 * 1024):
            entry = frames.cycle(zero, True, commit=now == event, epoch=int(now >= event))
            if entry and entry.index == 5:
                validity[now] = (entry.valid, entry.epoch)
        self.assertEqual(validity[event], (1, 0))
        self.assertEqual(validity[event + 1024], (0, 1))
        self.assertEqual(validity[event + 2048], (1, 1))

        frames = tm.FrameControl()
        for now in range(7 * 1024):
            entry = frames.cycle(zero, True, dec_lag_write=now == event - 1056)
            if entry and entry.index == 5 and now >= 2 * 1024:
                self.assertEqual(entry.valid, int(now not in (event - 1024, event)))

    def test_decisions_meet_their_own_slopes(self):
        rng = random.Random(5)
        offset = tm.DEC_LAG_OFFSET
        dec_lag = 12
        delay = dec_lag + offset
        cycles = 2300
        words = [[0] * 32] + [[rng.randint(-64, 63) for _ in range(32)] for _ in range(cycles + 2)]
        zero = [0] * 32
        slopes = [tm.slope_word(words[m], words[m - 1] if m else zero, words[m + 1]) for m in range(cycles + 1)]

        def decisions(m):
            if not 0 <= m <= cycles:
                return [(1, 1)] * 32
            return [(rng.choice(tm.LEVELS), -1 if tm.slope_sign(code) < 0 else 1) for code in slopes[m]]

        for lag, matched in ((dec_lag, True), (dec_lag + 1, False)):
            lane = tm.LaneModel(dec_lag=lag, offset=offset)
            valid = []
            for now in range(cycles):
                pair = None
                if now % 2 == 0:
                    earlier = now + 1 - delay
                    pair = tm.join_decisions(decisions(earlier)) | tm.join_decisions(decisions(earlier + 1)) << 96
                _, entry = lane.cycle(words[now + 1], pair)
                if entry and entry.valid:
                    valid.append(entry)
            self.assertTrue(valid)
            self.assertEqual(all(e.skew == e.count for e in valid), matched)


class UpdateTest(unittest.TestCase):
    def test_deadbands(self):
        control = tm.LaneController()
        cases = (((768, 48, 10), (0, 0, 0)), ((769, -49, -11), (-1, 1, 1)), ((-769, 49, 11), (1, -1, -1)))
        for statistics, expected in cases:
            for k, value in enumerate(statistics):
                control.sram[k] = value & ((1 << 64) - 1)
            control.sram[3] = 3 << 40 | 80
            step = control.steps(0)
            self.assertEqual((step.offset, step.gain, step.skew), expected)
            self.assertEqual(tm.StepEntry.unpack(step.pack()), step)

    def test_raised_update_frames_clears_ready(self):
        control = tm.LaneController()
        control.enable = 1
        control.set_lock(True)
        for frame in range(1, 6):
            if frame == 3:
                control.update_frames = 5
            for index in range(32):
                self.assertTrue(control.accept(tm.SumEntry(0, 1, index, 4, 0, 0, 0)))
                if frame > 1:
                    self.assertEqual(control.can_start(), frame == 2 or frame == 5 and index == 31)
        self.assertEqual(control.sram[3], 5 << 40 | 20)

    def test_raise_with_no_entry_after_it_clears_ready(self):
        control = tm.LaneController()
        control.set_lock(True)
        for index in range(32):
            self.assertTrue(control.accept(tm.SumEntry(0, 1, index, 4, 0, 0, 0)))
        control.enable = 1
        self.assertTrue(control.can_start())
        control.enable = 0
        control.update_frames = 0
        self.assertEqual(control.ready, tm.ALL_SUB)
        control.update_frames = 3
        control.enable = 1
        self.assertFalse(control.can_start())
        control.update_frames = 2
        for index in range(32):
            self.assertFalse(control.can_start())
            self.assertTrue(control.accept(tm.SumEntry(0, 1, index, 4, 0, 0, 0)))
        self.assertTrue(control.can_start())

    def test_update_fast_never_stalls_or_uses_old_frames(self):
        frames = tm.FrameControl()
        bank = tm.CoefBank()
        control = tm.LaneController()
        control.enable = 1
        control.set_lock(True)
        zero = [(0, 0, 0, 0)] * 32
        sums = deque()
        steps = deque()
        applied = []
        taken = [[] for _ in range(32)]
        pushed = 0
        next_visit = None
        for now in range(14000):
            commit = False
            while steps and steps[0][0] <= now:
                commit = bank.apply(steps.popleft()[1]) or commit
            if commit:
                applied.append(now)
            entry = frames.cycle(zero, True, commit=commit, epoch=bank.epoch)
            if entry:
                sums.append((now + 12, entry))

            while sums and sums[0][0] <= now:
                arrival = sums.popleft()[1]
                restarting = control.restart >> arrival.index & 1
                if control.accept(arrival):
                    if restarting:
                        taken[arrival.index] = []
                    taken[arrival.index].append(arrival.first_cycle)
            if control.can_start():
                if pushed:
                    self.assertLessEqual(now - applied[pushed - 1], 2 * 1024 + 32 + 12 + 1)
                control.start_pass()
                next_visit = now
            if next_visit is not None and now >= next_visit:
                if control.visit < 32 and pushed:
                    for first_cycle in taken[control.visit]:
                        self.assertGreater(first_cycle, applied[pushed - 1] + 32)
                step = control.pass_next()
                steps.append((now + 40, step))
                next_visit = None if step.commit else now + 8
                pushed += step.commit
        self.assertGreaterEqual(control.passes, 4)
        self.assertEqual(bank.commit_rejected, 0)


if __name__ == "__main__":
    unittest.main()
