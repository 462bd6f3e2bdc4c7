# Reference model tests

import numpy as np

from model import schedule
from model.config import Config
from model.gold import chips
from model.reference import run, window_statistics, window_vectors

SEEDS = (0x02B700F1, 0x005A01C3, 0x01E403A9, 0x0331027E, 0x03FF00B6, 0x0098034D, 0x02C50162, 0x017A02DB)
MATRIX = ((16384, 16384, 16384, 16384), ((0, 0),) * 6)


def interferer(sequence, lag, gains, windows=1):
    chip_i, chip_q = chips(SEEDS[sequence])
    sample_i = np.zeros((windows, 512, 4), dtype=np.int64)
    sample_q = np.zeros((windows, 512, 4), dtype=np.int64)
    for port, (gain_re, gain_im) in enumerate(gains):
        sample_i[:, lag:lag + 256, port] = gain_re * chip_i - gain_im * chip_q
        sample_q[:, lag:lag + 256, port] = gain_re * chip_q + gain_im * chip_i
    return sample_i, sample_q


def hypothesis(word):
    return (word >> 40) & 7, (word >> 32) & 0xFF


def test_vector_of_a_clean_interferer():
    gains = ((3000, -1000), (-2047, 513), (0, 4096), (-1, 1))
    sample_i, sample_q = interferer(6, 201, gains)
    config = Config(SEEDS, *MATRIX, drift=0, thresh=1)
    c_re, c_im = window_vectors(sample_i[0], sample_q[0], config)
    for port, (gain_re, gain_im) in enumerate(gains):
        assert c_re[6, 201, port] == (gain_re * 512 + 512) >> 10
        assert c_im[6, 201, port] == (gain_im * 512 + 512) >> 10


def test_interferer_reports_in_every_order():
    sample_i, sample_q = interferer(3, 40, ((2000, 0),) * 4, windows=2)
    config = Config(SEEDS, *MATRIX, drift=100000, thresh=1000000)
    results = {columns: run(sample_i, sample_q, [config], [0, 0], columns)[0]
               for columns in schedule.ALLOWED_COLUMNS}
    for columns, reports in results.items():
        assert [hypothesis(word) for word in reports[0]] == [(3, 40)]
        assert reports[1][0] >> 48 == 1
    assert results[8] == results[16] == results[24]


def test_report_order_follows_the_schedule():
    sample_i, sample_q = interferer(0, 0, ((1500, 700),) * 4)
    config = Config(SEEDS, *MATRIX, drift=0, thresh=0)
    for columns in schedule.ALLOWED_COLUMNS:
        reports = run(sample_i, sample_q, [config], [0], columns)[0][0]
        assert len(reports) == 2048
        order = [(vector.sequence, vector.lag) for vector in schedule.vectors(columns)]
        assert [hypothesis(word) for word in reports] == order


def test_plan_selects_each_window_configuration():
    sample_i, sample_q = interferer(2, 99, ((2500, 500),) * 4, windows=3)
    quiet = Config(SEEDS, *MATRIX, drift=0, thresh=0xFFFFFFFF)
    loud = Config(SEEDS, *MATRIX, drift=0, thresh=1000)
    reports, _ = run(sample_i, sample_q, [quiet, loud], [0, 1, 0], 16)
    assert reports[0] == [] and reports[2] == []
    assert (2, 99) in [hypothesis(word) for word in reports[1]]


def test_states_accumulate_and_restart():
    sample_i, sample_q = interferer(5, 10, ((1000, 0),) * 4, windows=3)
    config = Config(SEEDS, *MATRIX, drift=0, thresh=1)
    statistic = int(window_statistics(sample_i[0], sample_q[0], config)[5, 10])
    config = Config(SEEDS, *MATRIX, drift=0, thresh=2 * statistic)
    reports, detector = run(sample_i, sample_q, [config], [0, 0, 0], 16)
    assert [int(state[5, 10]) for state in detector.history] == [statistic, 0, statistic]
    assert reports[1] == [(1 << 48) | (5 << 40) | (10 << 32) | 2 * statistic]
