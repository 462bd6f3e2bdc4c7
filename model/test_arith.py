# Datapath arithmetic tests

import random

import numpy as np
import pytest

from model import arith
from model.arith import STATE_MAX, cusum_step, report_word
from model.config import Config
from model.gold import chips

SEEDS = (0x02B700F1, 0x005A01C3, 0x01E403A9, 0x0331027E, 0x03FF00B6, 0x0098034D, 0x02C50162, 0x017A02DB)


def floor_shift(value, shift):
    return value // (1 << shift)


def scalar_vector(sample_i, sample_q, seed, lag, port):
    chip_i, chip_q = chips(seed)
    acc_re = sum(int(chip_i[n]) * int(sample_i[lag + n, port]) + int(chip_q[n]) * int(sample_q[lag + n, port])
                 for n in range(256))
    acc_im = sum(int(chip_i[n]) * int(sample_q[lag + n, port]) - int(chip_q[n]) * int(sample_i[lag + n, port])
                 for n in range(256))
    return floor_shift(acc_re + 512, 10), floor_shift(acc_im + 512, 10)


def scalar_statistic(vector, config):
    entries = {(i, i): (config.diagonal[i], 0) for i in range(4)}
    pairs = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
    for (i, j), (re, im) in zip(pairs, config.upper):
        entries[i, j] = (re, im)
        entries[j, i] = (re, -im)
    statistic = 0
    for i in range(4):
        y_re = y_im = 0
        for j in range(4):
            w_re, w_im = entries[i, j]
            c_re, c_im = vector[j]
            y_re += w_re * c_re - w_im * c_im
            y_im += w_re * c_im + w_im * c_re
        ys_re = floor_shift(y_re + (1 << 14), 15)
        ys_im = floor_shift(y_im + (1 << 14), 15)
        statistic += vector[i][0] * ys_re + vector[i][1] * ys_im
    return statistic


def random_window(generator, scale):
    shape = (512, 4)
    sample_i = np.array([generator.randint(-scale, scale - 1) for _ in range(2048)], dtype=np.int64).reshape(shape)
    sample_q = np.array([generator.randint(-scale, scale - 1) for _ in range(2048)], dtype=np.int64).reshape(shape)
    return sample_i, sample_q


def test_rounding_of_accumulators():
    values = np.array([0, 511, 512, 1535, 1536, -512, -513, -1536, -1537, 256 * 65536, -256 * 65536])
    assert list(arith.round_vector(values)) == [0, 0, 1, 1, 2, 0, -1, -1, -2, 16384, -16384]


def test_correlation_matches_scalar_sums():
    generator = random.Random(7)
    sample_i, sample_q = random_window(generator, 32768)
    chip_pairs = [chips(seed) for seed in SEEDS]
    chip_i = np.stack([pair[0] for pair in chip_pairs])
    chip_q = np.stack([pair[1] for pair in chip_pairs])
    acc_re, acc_im = arith.correlate(sample_i, sample_q, chip_i, chip_q)
    c_re, c_im = arith.round_vector(acc_re), arith.round_vector(acc_im)
    assert c_re.shape == (8, 256, 4)
    for sequence, lag, port in [(0, 0, 0), (7, 255, 3), (3, 128, 1), (5, 17, 2), (2, 254, 0)]:
        expected = scalar_vector(sample_i, sample_q, SEEDS[sequence], lag, port)
        assert (c_re[sequence, lag, port], c_im[sequence, lag, port]) == expected


def test_full_scale_correlation_reaches_16384():
    chip_i, chip_q = chips(SEEDS[4])
    sample_i = np.zeros((512, 4), dtype=np.int64)
    sample_q = np.zeros((512, 4), dtype=np.int64)
    sample_i[9:265, :] = (-32768 * chip_i)[:, None]
    sample_q[9:265, :] = (-32768 * chip_q)[:, None]
    acc_re, acc_im = arith.correlate(sample_i, sample_q, chip_i[None, :], chip_q[None, :])
    assert arith.round_vector(acc_re)[0, 9, 0] == -16384
    assert arith.round_vector(acc_im)[0, 9, 0] == 0


def test_quadratic_form_matches_scalar_rows():
    generator = random.Random(11)
    config = Config(SEEDS, (20000, -1800, 32767, -32768),
                    ((-3000, 1500), (32767, -32768), (1000, 800), (-1500, -1200), (2500, 600), (-800, 2200)),
                    drift=0, thresh=0)
    w_re, w_im = config.matrix()
    for _ in range(200):
        vector = [(generator.randint(-16384, 16384), generator.randint(-16384, 16384)) for _ in range(4)]
        c_re = np.array([part[0] for part in vector], dtype=np.int64)
        c_im = np.array([part[1] for part in vector], dtype=np.int64)
        assert arith.quadratic_form(c_re, c_im, w_re, w_im) == scalar_statistic(vector, config)


def test_extreme_values_stay_in_their_widths():
    config = Config(SEEDS, (-32768,) * 4, ((-32768, -32768),) * 6, drift=0, thresh=0)
    w_re, w_im = config.matrix()
    for c_re, c_im in [(-16384, 16384), (16384, 16384), (-16384, -16384)]:
        statistic = arith.quadratic_form(np.full(4, c_re), np.full(4, c_im), w_re, w_im)
        assert abs(int(statistic)) < 1 << 35


def test_width_check_rejects_overflow():
    with pytest.raises(ValueError):
        arith.check_signed(np.array([1 << 25]), 26, "accumulator")
    arith.check_signed(np.array([(1 << 25) - 1, -(1 << 25)]), 26, "accumulator")


def test_cusum_saturates_at_zero():
    assert cusum_step(100, 50, 1000, 500) == (0, None)
    assert cusum_step(0, -(1 << 34), 0, 1) == (0, None)


def test_cusum_saturates_at_the_top():
    assert cusum_step(STATE_MAX - 10, 100, 0, STATE_MAX) == (0, STATE_MAX)
    assert cusum_step(STATE_MAX, 1 << 34, 0, STATE_MAX) == (0, STATE_MAX)
    assert cusum_step(STATE_MAX - 10, 100, 50, STATE_MAX) == (0, STATE_MAX)
    assert cusum_step(STATE_MAX - 100, 40, 50, STATE_MAX) == (STATE_MAX - 110, None)


def test_cusum_threshold_and_restart():
    assert cusum_step(1000, 600, 100, 1500) == (0, 1500)
    assert cusum_step(1000, 599, 100, 1500) == (1499, None)
    assert cusum_step(0, 0, 0, 0) == (0, 0)
    assert cusum_step(5, -5, 0, 0) == (0, 0)


def test_report_word_fields():
    word = report_word(0x1_2345, 5, 0xA7, 0xDEADBEEF)
    assert word & STATE_MAX == 0xDEADBEEF
    assert (word >> 32) & 0xFF == 0xA7
    assert (word >> 40) & 0x7 == 5
    assert (word >> 43) & 0x1F == 0
    assert word >> 48 == 0x2345
