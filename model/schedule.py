# Correlator and engine schedule

import math
from collections import Counter, namedtuple

from model.arith import LAGS, WINDOW_SAMPLES
from model.config import SEQUENCES
from model.gold import CHIPS

ALLOWED_COLUMNS = (8, 16, 24)
CYCLES_PER_VECTOR = 10
CUSUM_WORDS = 256

Vector = namedtuple("Vector", "pass_index column sequence offset lag")


class ScheduleError(Exception):
    pass


def lags_per_pass(columns):
    if columns not in ALLOWED_COLUMNS:
        raise ValueError(f"COLUMNS must be 8, 16 or 24, not {columns}")
    return columns // SEQUENCES


def pass_count(columns):
    return math.ceil(LAGS / lags_per_pass(columns))


def pass_cycles(columns):
    return CHIPS + lags_per_pass(columns) - 1


def window_cycles(columns):
    return pass_count(columns) * pass_cycles(columns)


def engine_cycles(columns):
    return columns * CYCLES_PER_VECTOR


def pass_base(columns, index):
    return index * lags_per_pass(columns)


def pass_samples(columns, index):
    first = pass_base(columns, index)
    last = min(first + CHIPS + lags_per_pass(columns) - 2, WINDOW_SAMPLES - 1)
    return range(first, last + 1)


def masked(lag):
    return lag >= LAGS


def vectors(columns):
    per_pass = lags_per_pass(columns)
    for index in range(pass_count(columns)):
        base = pass_base(columns, index)
        for column in range(columns):
            sequence, offset = divmod(column, per_pass)
            lag = base + offset
            if masked(lag):
                continue
            yield Vector(index, column, sequence, offset, lag)


def cusum_location(sequence, lag):
    # Keep the address to 8 bits as the macro does, so an out-of-range lag lands on another state
    address = ((sequence % 2) * 128 + lag // 2) % CUSUM_WORDS
    return sequence // 2, address, lag % 2


def check_window(columns):
    problems = []
    schedule = list(vectors(columns))

    # Count updates per hypothesis and per stored state
    hypotheses = Counter((vector.sequence, vector.lag) for vector in schedule)
    locations = Counter(cusum_location(vector.sequence, vector.lag) for vector in schedule)
    for sequence in range(SEQUENCES):
        for lag in range(LAGS):
            count = hypotheses.pop((sequence, lag), 0)
            if count != 1:
                problems.append(f"hypothesis ({sequence}, {lag}) updated {count} times")
            count = locations.pop(cusum_location(sequence, lag), 0)
            if count != 1:
                problems.append(f"state of ({sequence}, {lag}) written {count} times")
    problems += [f"hypothesis {key} is not in the search space" for key in hypotheses]
    problems += [f"state {key} belongs to no hypothesis" for key in locations]

    # Check that each column sees its 256 chips inside the pass and the window
    for vector in schedule:
        samples = pass_samples(columns, vector.pass_index)
        if vector.lag < samples.start or vector.lag + CHIPS > samples.stop:
            problems.append(f"lag {vector.lag} needs samples outside pass {vector.pass_index}")
    for index in range(pass_count(columns)):
        samples = pass_samples(columns, index)
        if samples.start < 0 or samples.stop > WINDOW_SAMPLES:
            problems.append(f"pass {index} reads outside the window")

    # Check that the engine keeps up with the correlator
    if engine_cycles(columns) > pass_cycles(columns):
        problems.append(f"engine needs {engine_cycles(columns)} cycles of a {pass_cycles(columns)}-cycle pass")

    if problems:
        raise ScheduleError(f"COLUMNS = {columns}: " + "; ".join(problems[:6])
                            + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return len(schedule)
