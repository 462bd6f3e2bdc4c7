# Bit-exact datapath arithmetic

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from model.gold import CHIPS

LAGS = 256
WINDOW_SAMPLES = 512
PORTS = 4
ACC_BITS = 26
VECTOR_BITS = 16
Y_BITS = 34
YS_BITS = 19
T_BITS = 36
STATE_MAX = (1 << 32) - 1


def check_signed(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} leaves {bits}-bit signed range")


def correlate(sample_i, sample_q, chip_i, chip_q):
    # Build every lag's 256-sample view, shape (lag, port, n)
    view_i = sliding_window_view(sample_i, CHIPS, axis=0)[:LAGS]
    view_q = sliding_window_view(sample_q, CHIPS, axis=0)[:LAGS]

    # Multiply by the conjugate chip, which only flips signs
    acc_re = (np.einsum("lpn,sn->slp", view_i, chip_i)
              + np.einsum("lpn,sn->slp", view_q, chip_q))
    acc_im = (np.einsum("lpn,sn->slp", view_q, chip_i)
              - np.einsum("lpn,sn->slp", view_i, chip_q))
    check_signed(acc_re, ACC_BITS, "accumulator")
    check_signed(acc_im, ACC_BITS, "accumulator")
    return acc_re, acc_im


def round_vector(acc):
    vector = (acc + 512) >> 10
    check_signed(vector, VECTOR_BITS, "correlation vector")
    return vector


def quadratic_form(c_re, c_im, w_re, w_im):
    # Form y = W c exactly
    y_re = np.einsum("ij,...j->...i", w_re, c_re) - np.einsum("ij,...j->...i", w_im, c_im)
    y_im = np.einsum("ij,...j->...i", w_re, c_im) + np.einsum("ij,...j->...i", w_im, c_re)
    check_signed(y_re, Y_BITS, "y")
    check_signed(y_im, Y_BITS, "y")

    # Round y to ys
    ys_re = (y_re + (1 << 14)) >> 15
    ys_im = (y_im + (1 << 14)) >> 15
    check_signed(ys_re, YS_BITS, "ys")
    check_signed(ys_im, YS_BITS, "ys")

    # Sum Re(conj(c) ys) over the four rows
    statistic = (c_re * ys_re + c_im * ys_im).sum(axis=-1)
    check_signed(statistic, T_BITS, "T")
    return statistic


def cusum_step(state, statistic, drift, thresh):
    total = int(state) + int(statistic) - int(drift)
    value = min(max(total, 0), STATE_MAX)
    if value >= thresh:
        return 0, value
    return value, None


def report_word(window, sequence, lag, value):
    return ((window & 0xFFFF) << 48) | (sequence << 40) | (lag << 32) | value
