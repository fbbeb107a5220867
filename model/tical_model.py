import argparse
import random
import re
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "tical_pkg.sv"


def package_constants(path=PACKAGE):
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;")
    return {name: int(value) for name, value in pattern.findall(Path(path).read_text())}


# the model follows the package where one is checked out beside it
PACKAGE_CONSTANTS = package_constants() if PACKAGE.exists() else {}
N_SUB = 32
SAMPLE_W = 7
OUT_W = 8
COEF_W = PACKAGE_CONSTANTS.get("COEF_W", 6)
DEC_LAG_OFFSET = PACKAGE_CONSTANTS.get("DEC_LAG_OFFSET")
O_W = 18
G_W = 13
K_W = 12
N_W = 11
FRAME_WORDS = 1024
SUM_W = 61
STEP_W = 12
VOID_GUARD = 32
ROWS = 128
ROW_W = 64
FRAMES_W = 24
VOTES_W = 40
ALL_SUB = (1 << N_SUB) - 1
LEVELS = (-3, -1, 1, 3)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def coef_limits(coef_w=COEF_W):
    return -(1 << (coef_w - 1)), (1 << (coef_w - 1)) - 1


def require(value, low, high, name):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} lies outside {low}..{high}")


# correction

def fir(x_prev, x, x_next, cg, co, cs, coef_w=COEF_W):
    require(coef_w, 5, 8, "coef_w")
    for name, value in (("x_prev", x_prev), ("x", x), ("x_next", x_next)):
        require(value, -64, 63, name)
    low, high = coef_limits(coef_w)
    for name, value in (("cg", cg), ("co", co), ("cs", cs)):
        require(value, low, high, name)

    total = (x << (coef_w + 4)) + 2 * cg * x + (co << 8) + cs * (x_next - x_prev)
    return saturate((total + (1 << (coef_w + 2))) >> (coef_w + 3), OUT_W)


def slope_code(x_prev, x_next):
    difference = x_next - x_prev
    return (int(difference != 0) << 1) | int(difference < 0)


def slope_sign(code):
    if not code & 2:
        return 0
    return -1 if code & 1 else 1


@dataclass
class Coef:
    offset: int = 0
    gain: int = 0
    skew: int = 0


def split_word(value, width=SAMPLE_W):
    return [signed(value >> (width * i), width) for i in range(N_SUB)]


def join_word(samples, width=OUT_W):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & ((1 << width) - 1)) << (width * i)
    return value


def neighbours(word, previous_word, next_word):
    padded = [previous_word[-1], *word, next_word[0]]
    return [(padded[i], padded[i + 1], padded[i + 2]) for i in range(len(word))]


def correct_word(word, previous_word, next_word, coefficients, coef_w=COEF_W):
    triples = neighbours(word, previous_word, next_word)
    return [fir(p, x, n, c.gain, c.offset, c.skew, coef_w) for (p, x, n), c in zip(triples, coefficients)]


def slope_word(word, previous_word, next_word):
    return [slope_code(p, n) for p, _, n in neighbours(word, previous_word, next_word)]


# decisions and statistics

def split_decisions(value):
    decisions = []
    for i in range(N_SUB):
        bits = value >> (3 * i)
        decisions.append((LEVELS[bits & 3], 1 if bits & 4 else -1))
    return decisions


def join_decisions(decisions):
    value = 0
    for i, (level, sign) in enumerate(decisions):
        value |= (LEVELS.index(level) | (4 if sign > 0 else 0)) << (3 * i)
    return value


def contribution(y, level, error_sign, slope):
    direction = slope_sign(slope)
    return (y, error_sign * level, error_sign * direction, int(direction != 0))


# entries

def pack_fields(entry, layout):
    value = 0
    position = 0
    for name, width, is_signed in layout:
        item = getattr(entry, name)
        if is_signed:
            require(item, -(1 << (width - 1)), (1 << (width - 1)) - 1, name)
        else:
            require(item, 0, (1 << width) - 1, name)
        value |= (item & ((1 << width) - 1)) << position
        position += width
    return value


def unpack_fields(value, layout):
    values = {}
    for name, width, is_signed in layout:
        item = value & ((1 << width) - 1)
        values[name] = signed(item, width) if is_signed else item
        value >>= width
    return values


SUM_LAYOUT = (
    ("offset", O_W, True),
    ("gain", G_W, True),
    ("skew", K_W, True),
    ("count", N_W, False),
    ("index", 5, False),
    ("valid", 1, False),
    ("epoch", 1, False),
)


@dataclass(frozen=True)
class SumEntry:
    epoch: int
    valid: int
    index: int
    count: int
    skew: int
    gain: int
    offset: int
    first_cycle: int = field(default=None, compare=False)

    def pack(self):
        return pack_fields(self, SUM_LAYOUT)

    @classmethod
    def unpack(cls, value):
        return cls(**unpack_fields(value, SUM_LAYOUT))


STEP_CODES = {0: 0b00, 1: 0b01, -1: 0b11}
STEP_LAYOUT = (("index", 5), ("offset", 2), ("gain", 2), ("skew", 2), ("commit", 1))


@dataclass(frozen=True)
class StepEntry:
    index: int = 0
    offset: int = 0
    gain: int = 0
    skew: int = 0
    commit: int = 0

    def pack(self):
        value = 0
        position = 0
        for name, width in STEP_LAYOUT:
            item = getattr(self, name)
            if width == 2:
                item = STEP_CODES[item]
            value |= item << position
            position += width
        return value

    @classmethod
    def unpack(cls, value):
        values = {}
        for name, width in STEP_LAYOUT:
            item = value & ((1 << width) - 1)
            if width == 2:
                item = {0b01: 1, 0b11: -1}.get(item, 0)
            values[name] = item
            value >>= width
        return cls(**values)


# coefficient bank

class CoefBank:
    def __init__(self, coef_w=COEF_W):
        self.coef_w = coef_w
        self.low, self.high = coef_limits(coef_w)
        self.reset()

    def reset(self):
        self.active = [Coef() for _ in range(N_SUB)]
        self.shadow = [Coef() for _ in range(N_SUB)]
        self.written = 0
        self.rotation = 0
        self.epoch = 0
        self.commits = 0
        self.skew_sat = 0
        self.commit_rejected = 0

    def clip(self, value):
        return max(self.low, min(self.high, value))

    def unlock(self):
        self.shadow = [replace(c) for c in self.active]
        self.written = 0
        self.epoch = 0

    def apply(self, entry):
        if entry.commit:
            return self.commit()

        target = self.shadow[entry.index]
        target.offset = self.clip(target.offset + entry.offset)
        target.gain = self.clip(target.gain + entry.gain)
        target.skew = self.clip(target.skew + entry.skew)
        self.written |= 1 << entry.index
        return False

    def commit(self):
        if self.written != ALL_SUB:
            self.commit_rejected = 1
            return False

        # floor of the mean from all, one more LSB from the remainder in rotating order
        total = sum(c.skew for c in self.shadow)
        quotient = total >> 5
        remainder = total & 31
        saturated = False
        for j, c in enumerate(self.shadow):
            extra = 1 if (j - self.rotation) % N_SUB < remainder else 0
            value = c.skew - quotient - extra
            c.skew = self.clip(value)
            saturated |= c.skew != value

        self.rotation = (self.rotation + remainder) % N_SUB
        self.skew_sat = int(saturated)
        self.active = [replace(c) for c in self.shadow]
        self.written = 0
        self.epoch ^= 1
        self.commits = (self.commits + 1) % 256
        return True


# lock state

class LockState:
    def __init__(self):
        self.count = 0

    def cycle(self, cdr_lock, cal_released=True):
        locked = self.count == 32
        self.count = min(self.count + 1, 32) if cdr_lock and cal_released else 0
        return locked


# frames

class FrameControl:
    def __init__(self):
        self.reset()

    def reset(self):
        self.cycle_index = 0
        self.sums = [(0, 0, 0, 0)] * N_SUB
        self.void = [True] * N_SUB
        self.first_cycle = [0] * N_SUB
        self.last_event = -1
        self.last_epoch = 0

    def cycle(self, contributions, active, commit=False, dec_lag_write=False, epoch=0):
        now = self.cycle_index
        word_count = now % FRAME_WORDS
        event = commit or dec_lag_write or not active
        recent = event or now - self.last_event <= VOID_GUARD
        closing = word_count // 32 if word_count % 32 == 31 else None

        entry = None
        for i in range(N_SUB):
            added = contributions[i] if active else (0, 0, 0, 0)
            if i == closing:
                offset, gain, skew, count = self.sums[i]
                entry = SumEntry(self.last_epoch, int(not self.void[i]), i, count, skew, gain, offset,
                                 self.first_cycle[i])
                self.sums[i] = tuple(added)
                self.void[i] = recent
                self.first_cycle[i] = now
            else:
                self.sums[i] = tuple(a + b for a, b in zip(self.sums[i], added))
                self.void[i] = self.void[i] or event

        # an entry carries the epoch of its frame's last cycle
        if event:
            self.last_event = now
        self.last_epoch = epoch
        self.cycle_index += 1
        return entry


# lane partition, cycle by cycle

class LaneModel:
    def __init__(self, dec_lag=0, offset=None, coef_w=COEF_W):
        self.coef_w = coef_w
        self.offset = DEC_LAG_OFFSET if offset is None else offset
        if self.offset is None:
            raise ValueError("DEC_LAG_OFFSET is not known without tical_pkg, pass offset")
        self.bank = CoefBank(coef_w)
        self.frames = FrameControl()
        self.dec_lag = dec_lag
        self.dec_lag_written = False
        self.zero = [0] * N_SUB
        self.idle_decisions = split_decisions(0)
        self.words = {0: self.zero}
        self.corrected = {}
        self.slopes = {}
        self.decisions = {}
        self.cycle_index = 0

    def write_dec_lag(self, value):
        require(value, 0, 31, "dec_lag")
        self.dec_lag = value
        self.dec_lag_written = True

    def cycle(self, adc_word, dec_pair=None, locked=True, enabled=True, entries=()):
        now = self.cycle_index

        # pins sampled at the edge that ends this cycle
        self.words[now + 1] = list(adc_word)
        if dec_pair is not None:
            self.decisions[now + 2] = split_decisions(dec_pair & ((1 << 96) - 1))
            self.decisions[now + 3] = split_decisions(dec_pair >> 96)

        # coefficient bank ahead of S2
        commit = False
        if locked:
            for entry in entries:
                commit = self.bank.apply(entry) or commit
        else:
            self.bank.unlock()

        # S2
        aligned = now - 1
        previous_word = self.words.get(aligned - 1, self.zero)
        word = self.words.get(aligned, self.zero)
        next_word = self.words[now]
        self.corrected[aligned] = correct_word(word, previous_word, next_word, self.bank.active, self.coef_w)
        self.slopes[aligned] = slope_word(word, previous_word, next_word)

        # statistics
        sample = self.corrected.get(now - 3, self.zero)
        slope = self.slopes.get(now - 1 - self.dec_lag - self.offset, self.zero)
        decision = self.decisions.pop(now, self.idle_decisions)
        terms = [contribution(sample[i], level, sign, slope[i]) for i, (level, sign) in enumerate(decision)]
        entry = self.frames.cycle(terms, locked and enabled, commit, self.dec_lag_written, self.bank.epoch)
        self.dec_lag_written = False

        output = self.corrected.get(now - 4, self.zero)
        for table in (self.words, self.corrected, self.slopes):
            table.pop(now - 128, None)
        self.cycle_index += 1
        return output, entry


# top lane controller

def deadband_step(statistic, threshold):
    if abs(statistic) <= threshold:
        return 0
    return -1 if statistic > 0 else 1


class LaneController:
    def __init__(self, sram=None):
        self.sram = list(sram) if sram is not None else [0] * ROWS
        self.reset()

    def reset(self):
        self.enable = 0
        self.update_frames = 1
        self.db_offset = 8
        self.db_gain = 4
        self.db_skew = 3
        self.passes = 0
        self.lock = 0
        self.lose_lock()

    @property
    def update_frames(self):
        return self._update_frames

    @update_frames.setter
    def update_frames(self, value):
        # a write that raises max(UPDATE_FRAMES, 1) clears every ready bit
        if max(value, 1) > max(getattr(self, "_update_frames", 1), 1):
            self.ready = 0
        self._update_frames = value

    def lose_lock(self):
        self.restart = ALL_SUB
        self.ready = 0
        self.passed = 0
        self.expected_epoch = 0
        self.visit = None

    def set_lock(self, lock):
        if not lock:
            self.lose_lock()
        self.lock = int(bool(lock))

    def accept(self, entry):
        bit = 1 << entry.index
        if not (self.lock and entry.valid and entry.epoch == self.expected_epoch and not self.passed & bit):
            return False

        base = 4 * entry.index
        statistics = (entry.offset, entry.gain, entry.skew)
        row_mask = (1 << ROW_W) - 1
        if self.restart & bit:
            for k, value in enumerate(statistics):
                self.sram[base + k] = value & row_mask
            frames = 1
            votes = entry.count
            self.restart &= ~bit
        else:
            for k, value in enumerate(statistics):
                self.sram[base + k] = (self.sram[base + k] + value) & row_mask
            frames = ((self.sram[base + 3] >> VOTES_W) + 1) & ((1 << FRAMES_W) - 1)
            votes = ((self.sram[base + 3] & ((1 << VOTES_W) - 1)) + entry.count) & ((1 << VOTES_W) - 1)
        self.sram[base + 3] = (frames << VOTES_W) | votes

        if frames >= max(self.update_frames, 1):
            self.ready |= bit
        else:
            self.ready &= ~bit
        return True

    def can_start(self):
        return bool(self.enable and self.lock and self.ready == ALL_SUB and self.visit is None)

    def start_pass(self):
        if not self.can_start():
            raise RuntimeError("update pass started without every sub-ADC ready")
        self.visit = 0

    def steps(self, index):
        base = 4 * index
        offset, gain, skew = (signed(self.sram[base + k], ROW_W) for k in range(3))
        frames = self.sram[base + 3] >> VOTES_W
        votes = self.sram[base + 3] & ((1 << VOTES_W) - 1)
        return StepEntry(
            index,
            deadband_step(offset, frames << self.db_offset),
            deadband_step(gain, frames << self.db_gain),
            deadband_step(skew, votes >> self.db_skew),
        )

    def pass_next(self):
        if self.visit is None:
            return None

        if self.visit == N_SUB:
            self.visit = None
            self.expected_epoch ^= 1
            self.passed = 0
            self.passes = (self.passes + 1) % 256
            return StepEntry(commit=1)

        index = self.visit
        entry = self.steps(index)
        bit = 1 << index
        self.restart |= bit
        self.passed |= bit
        self.ready &= ~bit
        self.visit += 1
        return entry

    def run_pass(self):
        self.start_pass()
        return [self.pass_next() for _ in range(N_SUB + 1)]


# vectors

def fir_vectors(count, rng, coef_w):
    low, high = coef_limits(coef_w)
    for _ in range(count):
        x_prev, x, x_next = (rng.randint(-64, 63) for _ in range(3))
        cg, co, cs = (rng.randint(low, high) for _ in range(3))
        yield x_prev, x, x_next, cg, co, cs, fir(x_prev, x, x_next, cg, co, cs, coef_w)


def commit_vectors(count, rng, coef_w):
    low, high = coef_limits(coef_w)
    for _ in range(count):
        bank = CoefBank(coef_w)
        spread = rng.choice((2, 8, high))
        skews = [max(low, min(high, rng.randint(-spread, spread))) for _ in range(N_SUB)]
        for c, skew in zip(bank.shadow, skews):
            c.skew = skew
        bank.written = ALL_SUB
        bank.rotation = rotation = rng.randrange(N_SUB)
        bank.commit()
        yield (rotation, *skews, *(c.skew for c in bank.active), bank.rotation, bank.skew_sat)


def step_vectors(count, rng):
    for _ in range(count):
        control = LaneController()
        control.db_offset, control.db_gain, control.db_skew = (rng.randint(0, 12) for _ in range(3))
        frames = rng.randint(1, 255)
        votes = rng.randint(0, frames * 1024)
        statistics = [rng.randint(-frames * bound, frames * bound) for bound in (4096, 64, 64)]
        for k, value in enumerate(statistics):
            control.sram[k] = value & ((1 << ROW_W) - 1)
        control.sram[3] = (frames << VOTES_W) | votes
        step = control.steps(0)
        yield (*statistics, frames, votes, control.db_offset, control.db_gain, control.db_skew,
               step.offset, step.gain, step.skew)


def check_fir(lines, coef_w=COEF_W):
    mismatches = []
    for number, line in enumerate(lines, 1):
        values = [int(item) for item in line.split()]
        if not values:
            continue
        *inputs, expected = values
        result = fir(*inputs, coef_w=coef_w)
        if result != expected:
            mismatches.append((number, expected, result))
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tical_model", description="Hawkmoth-TICAL reference vectors")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (
        ("fir", "x_prev x x_next cg co cs y"),
        ("commit", "rotation, 32 shadow skews, 32 committed skews, new rotation, skew_sat"),
        ("steps", "O G K F N db_offset db_gain db_skew, then the offset, gain and skew steps"),
    ):
        command = commands.add_parser(name, help=text)
        command.add_argument("--count", type=int, default=1000)
        command.add_argument("--seed", type=int, default=1)
        if name != "steps":
            command.add_argument("--coef-w", type=int, default=COEF_W)
    check = commands.add_parser("check-fir", help="compare a file of fir vectors with the model")
    check.add_argument("path")
    check.add_argument("--coef-w", type=int, default=COEF_W)
    arguments = parser.parse_args(argv)

    if arguments.command == "check-fir":
        mismatches = check_fir(Path(arguments.path).read_text().splitlines(), arguments.coef_w)
        for number, expected, result in mismatches:
            print(f"line {number}: file has {expected}, model gives {result}")
        return 1 if mismatches else 0

    rng = random.Random(arguments.seed)
    if arguments.command == "fir":
        rows = fir_vectors(arguments.count, rng, arguments.coef_w)
    elif arguments.command == "commit":
        rows = commit_vectors(arguments.count, rng, arguments.coef_w)
    else:
        rows = step_vectors(arguments.count, rng)
    for row in rows:
        print(" ".join(str(value) for value in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
