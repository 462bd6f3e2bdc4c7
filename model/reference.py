# Reference model of rid

from collections import Counter
from functools import lru_cache

import numpy as np

from model import arith, schedule
from model.arith import LAGS
from model.config import SEQUENCES
from model.gold import chips


@lru_cache(maxsize=None)
def sequence_chips(seeds):
    pairs = [chips(seed) for seed in seeds]
    chip_i = np.stack([pair[0] for pair in pairs])
    chip_q = np.stack([pair[1] for pair in pairs])
    return chip_i, chip_q


def window_vectors(sample_i, sample_q, config):
    chip_i, chip_q = sequence_chips(tuple(config.seeds))
    acc_re, acc_im = arith.correlate(sample_i, sample_q, chip_i, chip_q)
    return arith.round_vector(acc_re), arith.round_vector(acc_im)


def window_statistics(sample_i, sample_q, config):
    c_re, c_im = window_vectors(sample_i, sample_q, config)
    w_re, w_im = config.matrix()
    return arith.quadratic_form(c_re, c_im, w_re, w_im)


class Detector:
    def __init__(self):
        self.state = np.zeros((SEQUENCES, LAGS), dtype=np.int64)
        self.window = 0
        self.events = Counter()
        self.history = []

    def run_window(self, statistics, config, columns):
        reports = []
        for vector in schedule.vectors(columns):
            sequence, lag = vector.sequence, vector.lag
            old = int(self.state[sequence, lag])
            statistic = int(statistics[sequence, lag])

            # Count the clamps for the case checks
            total = old + statistic - config.drift
            if total < 0:
                self.events["floor"] += 1
            if total > arith.STATE_MAX:
                self.events["ceiling"] += 1

            stored, value = arith.cusum_step(old, statistic, config.drift, config.thresh)
            self.state[sequence, lag] = stored
            if value is not None:
                reports.append(arith.report_word(self.window, sequence, lag, value))
        self.history.append(self.state.copy())
        self.window += 1
        return reports


def run(sample_i, sample_q, configs, plan, columns, statistics=None):
    if statistics is None:
        statistics = [window_statistics(sample_i[w], sample_q[w], configs[plan[w]])
                      for w in range(len(plan))]
    detector = Detector()
    reports = [detector.run_window(statistics[w], configs[plan[w]], columns)
               for w in range(len(plan))]
    return reports, detector
