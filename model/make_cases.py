# Test case writer

import argparse
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import arith, schedule
from model.arith import LAGS, PORTS, STATE_MAX, WINDOW_SAMPLES
from model.config import Config
from model.gold import chips
from model.reference import run, sequence_chips, window_statistics

OUTPUT = Path("tests/cases")
GENERATOR = "python3 -m model.make_cases"

SEEDS = (0x02B700F1, 0x005A01C3, 0x01E403A9, 0x0331027E,
         0x03FF00B6, 0x0098034D, 0x02C50162, 0x017A02DB)


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def hypothesis(word):
    return (word >> 40) & 7, (word >> 32) & 0xFF


@dataclass
class Case:
    name: str
    summary: str
    configs: list
    plan: list
    sample_i: np.ndarray
    sample_q: np.ndarray
    statistics: list = None


class Stream:
    def __init__(self, windows, seed):
        self.random = random.Random(seed)
        self.real = np.zeros((windows, WINDOW_SAMPLES, PORTS), dtype=np.int64)
        self.imag = np.zeros((windows, WINDOW_SAMPLES, PORTS), dtype=np.int64)

    def draw(self, low, high, count):
        return np.array([self.random.randint(low, high) for _ in range(count)], dtype=np.int64)

    def add_noise(self, sigma):
        # Sum four uniform draws for a near-Gaussian spread that stays integer and reproducible
        reach = round(sigma * 0.866)
        shape = self.real.shape
        for part in (self.real, self.imag):
            total = sum(self.draw(-reach, reach, part.size) for _ in range(4))
            part += total.reshape(shape)

    def add_full_scale(self):
        shape = self.real.shape
        self.real += self.draw(-32768, 32767, self.real.size).reshape(shape)
        self.imag += self.draw(-32768, 32767, self.imag.size).reshape(shape)

    def add_sequence(self, windows, seed, lag, gains):
        # Add gain * s[n] at sample lag + n on every port
        chip_i, chip_q = chips(seed)
        for window in windows:
            for port, (gain_re, gain_im) in enumerate(gains):
                self.real[window, lag:lag + len(chip_i), port] += gain_re * chip_i - gain_im * chip_q
                self.imag[window, lag:lag + len(chip_i), port] += gain_re * chip_q + gain_im * chip_i

    def add_burst(self, window, first, count):
        for part in (self.real, self.imag):
            part[window, first:first + count, :] += self.draw(-32768, 32767, count * PORTS).reshape(count, PORTS)

    def samples(self):
        return np.clip(self.real, -32768, 32767), np.clip(self.imag, -32768, 32767)


# Real-part accumulation of one hypothesis on one port: a_n xi + b_n xq, which is a_n u with u = xi + xq wherever
# a_n = b_n, and a_n v with v = xi - xq elsewhere (Plan of rid, Correlation and Data flow)
def real_accumulator(sample_i, sample_q, seed, lag, port):
    chip_i, chip_q = chips(seed)
    span = slice(lag, lag + len(chip_i))
    return int((chip_i * sample_i[span, port] + chip_q * sample_q[span, port]).sum())


def place_at_rounding_step(sample_i, sample_q, seed, lag, port, direction):
    # Set bit 1 of u on the samples that take u, so that it reads 0 where a_n = direction and 1 where a_n = -direction.
    # Adding 2 to xi toggles bit 1 of u, and a wrong bit 1 of u then moves the accumulator by 2 direction at
    # every such chip, always the same way.
    chip_i, chip_q = chips(seed)
    same = np.flatnonzero(chip_i == chip_q)
    for n in same:
        sample = lag + n
        u = int(sample_i[sample, port]) + int(sample_q[sample, port])
        wanted = 0 if chip_i[n] == direction else 1
        if (u >> 1) & 1 != wanted:
            sample_i[sample, port] += -2 if sample_i[sample, port] > 0 else 2

    # Move the accumulator in steps of 4 on samples that take u, which keeps bit 1 of u, so that
    # acc + 512 lies half that shift below a multiple of 1024 (direction 1) or above one (direction -1)
    shift = 2 * len(same)
    residue = (real_accumulator(sample_i, sample_q, seed, lag, port) + 512) % 1024
    target = 1024 - shift // 2 if direction > 0 else shift // 2
    steps = ((target - residue + 512) % 1024 - 512) // 4
    for index, n in enumerate(same[:16]):
        part = steps // 16 + (1 if index < steps % 16 else 0)
        sample_i[lag + n, port] += 4 * part * chip_i[n]
    return shift


def basic():
    config = Config(SEEDS, (20000, 18000, 21000, 19000),
                    ((-3000, 1500), (2000, -2500), (1000, 800), (-1500, -1200), (2500, 600), (-800, 2200)),
                    drift=60000, thresh=90000)
    stream = Stream(2, 101)
    stream.add_noise(4000)
    stream.add_sequence(range(2), SEEDS[5], 77, ((2400, 900), (-1500, 2000), (600, -2500), (-2200, -1100)))
    sample_i, sample_q = stream.samples()
    return Case("basic", "Clear interferer on sequence 5 at lag 77 in noise, two windows, one configuration.",
                [config], [0, 0], sample_i, sample_q)


def check_basic(case, expected, detector):
    reports = expected[16]
    flat = [word for window in reports for word in window]
    require(10 <= len(flat) <= 80, f"basic makes {len(flat)} reports")
    require(detector.events["floor"] > 0, "no state saturates at 0")
    require(max(word & STATE_MAX for word in flat) >= 10 * case.configs[0].thresh, "no report far above THRESH")
    require((5, 77) in [hypothesis(word) for word in reports[0]], "interferer not reported")


def falling():
    config = Config(SEEDS, (26000, 25500, 26500, 26000),
                    ((9000, 400), (8800, -300), (9100, 500), (8900, -600), (9000, 200), (8700, -400)),
                    drift=500_000_000, thresh=3_500_000_000)
    stream = Stream(6, 202)
    stream.add_noise(300)
    stream.add_sequence((0, 1, 4, 5), SEEDS[2], 0, ((30450, 0),) * PORTS)
    stream.add_sequence(range(6), SEEDS[6], 255, ((31500, 0),) * PORTS)
    sample_i, sample_q = stream.samples()
    return Case("falling", "Six windows, so each buffer is filled three times, in which the state of sequence 2 "
                "at lag 0 rises, falls back and rises again below THRESH, while sequence 6 at lag 255 "
                "saturates at the top.",
                [config], [0] * 6, sample_i, sample_q)


def check_falling(case, expected, detector):
    config = case.configs[0]
    rising = [int(state[2, 0]) for state in detector.history]
    require(0 < rising[0] < rising[1], f"lag 0 states do not rise: {rising}")
    require(rising[1] > rising[2] > rising[3], f"lag 0 states do not fall: {rising}")
    require(max(rising) < config.thresh, "lag 0 states reach THRESH")
    flat = [word for window in expected[16] for word in window]
    require(any(word & STATE_MAX == STATE_MAX for word in flat), "no report saturated at the top")
    require(detector.events["ceiling"] > 0 and detector.events["floor"] > 0, "a clamp is not exercised")

    # Check that states which could never fall would report
    sticky = np.zeros_like(detector.history[0])
    stuck_reports = 0
    for statistics in case.statistics:
        sticky = np.minimum(np.maximum(sticky, sticky + statistics - config.drift), STATE_MAX)
        stuck_reports += int((sticky >= config.thresh).sum())
        sticky[sticky >= config.thresh] = 0
    require(stuck_reports > len(flat), "states that never fall would give the same reports")


def commit():
    first = Config(SEEDS, (20000, 18000, 21000, 19000),
                   ((-3000, 1500), (2000, -2500), (1000, 800), (-1500, -1200), (2500, 600), (-800, 2200)),
                   drift=60000, thresh=80000)
    seeds = list(SEEDS)
    seeds[3], seeds[4] = seeds[4], seeds[3]
    seeds[7] = 0x02000001
    second = Config(tuple(seeds), (12000, 14000, 11000, 13000),
                    ((1500, -2500), (-2200, 1000), (900, -1800), (2600, 700), (-1200, -900), (1900, 1600)),
                    drift=45000, thresh=70000)
    stream = Stream(3, 303)
    stream.add_noise(3000)
    stream.add_sequence(range(3), SEEDS[3], 200, ((2200, -700), (1800, 1300), (-2000, 900), (700, 2100)))
    stream.add_sequence(range(3), SEEDS[1], 255, ((-1900, 1400), (2300, 300), (1100, -1900), (-600, -2200)))
    sample_i, sample_q = stream.samples()
    return Case("commit", "Configuration 1 is committed during window 0, so windows 1 and 2 move the "
                "sequence 3 interferer to sequence 4 and rescore lag 255.",
                [first, second], [0, 1, 1], sample_i, sample_q)


def check_commit(case, expected, detector):
    reports = expected[16]
    found = [{hypothesis(word) for word in window} for window in reports]
    require({(3, 200), (1, 255)} <= found[0], "window 0 misses its interferers")
    for window in found[1:]:
        require({(4, 200), (1, 255)} <= window and (3, 200) not in window, "the new seeds are not visible")

    # Check that each part of the configuration changes the reports of the window that must not see it
    first, second = case.configs
    mixed = [Config(second.seeds, first.diagonal, first.upper, first.drift, first.thresh),
             Config(first.seeds, second.diagonal, second.upper, first.drift, first.thresh),
             Config(first.seeds, first.diagonal, first.upper, second.drift, second.thresh)]
    for config in mixed:
        changed, _ = run(case.sample_i, case.sample_q, [config, second], case.plan, 16)
        require(changed[0] != reports[0], f"window 0 does not depend on {config}")
    late, _ = run(case.sample_i, case.sample_q, case.configs, [0, 0, 1], 16)
    require(late[1] != reports[1], "window 1 does not depend on the commit")


def sustained():
    config = Config(SEEDS, (17000, 16500, 17500, 16000),
                    ((-2500, 1200), (1800, -900), (-600, 2100), (1400, 1700), (-2000, -500), (900, -1300)),
                    drift=900_000, thresh=1_500_000)
    stream = Stream(4, 404)
    stream.add_full_scale()
    sample_i, sample_q = stream.samples()
    return Case("sustained", "Random full-scale samples on every port for four back-to-back windows, "
                "the peak workload.", [config], [0] * 4, sample_i, sample_q)


def check_sustained(case, expected, detector):
    count = sum(len(window) for window in expected[16])
    require(10 <= count <= 80, f"sustained makes {count} reports")


def overflow():
    config = Config(SEEDS, (20000, 18000, 21000, 19000),
                    ((-3000, 1500), (2000, -2500), (1000, 800), (-1500, -1200), (2500, 600), (-800, 2200)),
                    drift=20000, thresh=20000)
    stream = Stream(2, 505)
    stream.add_noise(300)
    stream.add_burst(0, 0, 32)
    stream.add_sequence((1,), SEEDS[0], 130, ((900, 400), (-700, 800), (500, -900), (-800, -600)))
    sample_i, sample_q = stream.samples()
    return Case("overflow", "A full-scale burst on samples 0 to 31 makes every sequence report at the low "
                "lags of window 0 in quick succession, and window 1 has one interferer.",
                [config], [0, 0], sample_i, sample_q)


def check_overflow(case, expected, detector):
    # Check that nine reports leave within 16 vector slots at every column count
    for columns, reports in expected.items():
        slots = {(vector.sequence, vector.lag): slot for slot, vector in enumerate(schedule.vectors(columns))}
        first = [slots[hypothesis(word)] for word in reports[0][:9]]
        require(len(first) == 9 and first[-1] - first[0] < 16, f"no quick succession at COLUMNS = {columns}")
    count = len(expected[16][1])
    require(1 <= count <= 4, f"window 1 makes {count} reports")


ROUNDING_SEQUENCE = 6
ROUNDING_PORT = 2
ROUNDING_LAG = 40


def rounding():
    config = Config(SEEDS, (16000, 15000, 17000, 16500),
                    ((-1200, 600), (900, -700), (500, 400), (-800, -500), (1100, 300), (-400, 900)),
                    drift=400_000, thresh=600_000)
    stream = Stream(2, 606)
    stream.add_noise(2000)
    stream.add_sequence(range(2), SEEDS[ROUNDING_SEQUENCE], ROUNDING_LAG,
                        ((1800, -600), (-900, 1500), (2100, 700), (600, -1900)))
    sample_i, sample_q = stream.samples()
    for window, direction in ((0, 1), (1, -1)):
        place_at_rounding_step(sample_i[window], sample_q[window], SEEDS[ROUNDING_SEQUENCE], ROUNDING_LAG,
                               ROUNDING_PORT, direction)
    require(np.abs(sample_i).max() <= 32767 and np.abs(sample_q).max() <= 32767, "rounding samples out of range")
    return Case("rounding", f"Two windows in which the real accumulator of sequence {ROUNDING_SEQUENCE} at lag "
                f"{ROUNDING_LAG} on port {ROUNDING_PORT} lies just below a rounding step (window 0) and just above "
                "one (window 1), with bit 1 of u = xi + xq set in step with the chips that take u, so that a wrong "
                "bit 1 of u in that sum changes the reported CUSUM value.",
                [config], [0, 0], sample_i, sample_q)


def flipped_u_bit_statistics(case, sequence, port, bit, lag_parity):
    # Statistics with bit `bit` of u inverted wherever the real accumulation of the sequence on the port takes u,
    # at the lags of the given parity
    config = case.configs[0]
    chip_i, chip_q = chips(config.seeds[sequence])
    same = chip_i == chip_q
    result = []
    for window in range(len(case.plan)):
        sample_i, sample_q = case.sample_i[window], case.sample_q[window]
        every_i, every_q = sequence_chips(tuple(config.seeds))
        acc_re, acc_im = arith.correlate(sample_i, sample_q, every_i, every_q)
        u = sample_i[:, port] + sample_q[:, port]
        error = (u ^ (1 << bit)) - u
        for lag in range(lag_parity, LAGS, 2):
            acc_re[sequence, lag, port] += int((chip_i * same * error[lag:lag + len(chip_i)]).sum())
        w_re, w_im = config.matrix()
        result.append(arith.quadratic_form(arith.round_vector(acc_re), arith.round_vector(acc_im), w_re, w_im))
    return result


def check_rounding(case, expected, detector):
    reports = expected[16]
    config = case.configs[0]
    target = (ROUNDING_SEQUENCE, ROUNDING_LAG)
    for window in range(2):
        require(target in [hypothesis(word) for word in reports[window]], f"window {window} does not report {target}")
    require(all(word & STATE_MAX < STATE_MAX for window in reports for word in window), "a report is saturated")
    count = sum(len(window) for window in reports)
    require(count <= 40, f"rounding makes {count} reports")

    # Check that the accumulator sits half the shift of a wrong bit 1 of u from its rounding step
    chip_i, chip_q = chips(config.seeds[ROUNDING_SEQUENCE])
    shift = 2 * int((chip_i == chip_q).sum())
    for window, direction in ((0, 1), (1, -1)):
        acc = real_accumulator(case.sample_i[window], case.sample_q[window], config.seeds[ROUNDING_SEQUENCE],
                               ROUNDING_LAG, ROUNDING_PORT)
        residue = (acc + 512) % 1024
        distance = 1024 - residue if direction > 0 else residue + 1
        require(abs(distance - shift // 2) <= 4, f"window {window}: acc + 512 is {residue} modulo 1024")

    # Check that a wrong bit 1 of u changes the reported value of the target in both windows
    changed, _ = run(case.sample_i, case.sample_q, case.configs, case.plan, 16,
                     flipped_u_bit_statistics(case, ROUNDING_SEQUENCE, ROUNDING_PORT, 1, ROUNDING_LAG % 2))
    for window in range(2):
        mine = {hypothesis(word): word for word in reports[window]}
        theirs = {hypothesis(word): word for word in changed[window]}
        require(mine[target] != theirs.get(target), f"window {window}: bit 1 of u does not change report {target}")


BUILDERS = [(basic, check_basic), (falling, check_falling), (commit, check_commit),
            (sustained, check_sustained), (overflow, check_overflow), (rounding, check_rounding)]


def pack_samples(sample_i, sample_q):
    lines = []
    for row_i, row_q in zip(sample_i.reshape(-1, PORTS), sample_q.reshape(-1, PORTS)):
        word = 0
        for port in range(PORTS):
            word |= (((int(row_q[port]) & 0xFFFF) << 16) | (int(row_i[port]) & 0xFFFF)) << (32 * port)
        lines.append(f"{word:032x}")
    return lines


def write_lines(path, count, lines):
    path.write_text("".join(f"{line}\n" for line in [f"{count:08x}"] + lines))


def write_case(folder, case, expected):
    folder.mkdir(parents=True, exist_ok=True)
    words = [word for config in case.configs for word in config.register_words()]
    write_lines(folder / "cfg.hex", len(case.configs), [f"{word:08x}" for word in words])
    write_lines(folder / "samples.hex", len(case.plan), pack_samples(case.sample_i, case.sample_q))
    write_lines(folder / "plan.hex", len(case.plan), [f"{index:08x}" for index in case.plan])
    for columns, reports in expected.items():
        flat = [word for window in reports for word in window]
        write_lines(folder / f"expect_c{columns}.hex", len(flat), [f"{word:016x}" for word in flat])
    (folder / "README").write_text(f"{case.summary} Generated by {GENERATOR}.\n")


def evaluate(case, checker):
    statistics = [window_statistics(case.sample_i[w], case.sample_q[w], case.configs[case.plan[w]])
                  for w in range(len(case.plan))]
    case.statistics = statistics
    expected = {}
    detectors = {}
    for columns in schedule.ALLOWED_COLUMNS:
        expected[columns], detectors[columns] = run(case.sample_i, case.sample_q, case.configs, case.plan,
                                                    columns, statistics)
    checker(case, expected, detectors[16])
    return case, expected, detectors[16]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    args = parser.parse_args(argv)

    start = time.time()
    for builder, checker in BUILDERS:
        case, expected, detector = evaluate(builder(), checker)
        write_case(args.out / case.name, case, expected)
        counts = ", ".join(str(len(window)) for window in expected[16])
        print(f"{case.name}: {len(case.plan)} windows, reports per window {counts}, "
              f"clamps at 0 {detector.events['floor']}, at the top {detector.events['ceiling']}")
    (args.out / "README").write_text(f"Every folder here is generated by {GENERATOR} from the reference model.\n")
    print(f"cases written to {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
