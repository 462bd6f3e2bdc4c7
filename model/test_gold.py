# Gold generator tests

import numpy as np

from model.gold import TAPS_A, TAPS_B, chips, gold_bits, lfsr_bits

PERIOD = 1023


def periodic_correlation(first, second, shift):
    signs_first = 1 - 2 * np.array(first)
    signs_second = 1 - 2 * np.roll(np.array(second), shift)
    return int((signs_first * signs_second).sum())


def test_first_bit_comes_from_stage_ten():
    assert lfsr_bits(1 << 9, TAPS_A, 1) == [1]
    assert lfsr_bits(1 << 8, TAPS_B, 2) == [0, 1]
    assert lfsr_bits(1, TAPS_A, 10) == [0] * 9 + [1]


def test_outputs_follow_the_polynomials():
    bits = lfsr_bits(0x2D5, TAPS_A, 200)
    for m in range(190):
        assert bits[m + 10] == bits[m + 7] ^ bits[m]
    bits = lfsr_bits(0x0C6, TAPS_B, 200)
    for m in range(190):
        assert bits[m + 10] == bits[m + 8] ^ bits[m + 7] ^ bits[m + 4] ^ bits[m + 2] ^ bits[m + 1] ^ bits[m]


def test_both_registers_have_full_period():
    for taps in (TAPS_A, TAPS_B):
        bits = lfsr_bits(1, taps, 2 * PERIOD)
        assert bits[:PERIOD] == bits[PERIOD:]
        assert sum(bits[:PERIOD]) == 512
        for period in (1, 3, 11, 31, 33, 93, 341):
            assert bits[period:period + PERIOD] != bits[:PERIOD]


def test_pair_is_preferred():
    # Check the three-valued periodic correlation of Gold sequences of one family
    first = gold_bits(0x01230155, PERIOD)
    second = gold_bits(0x02EE0155, PERIOD)
    values = {periodic_correlation(first, second, shift) for shift in range(PERIOD)}
    values |= {periodic_correlation(first, first, shift) for shift in range(1, PERIOD)}
    assert values <= {-1, -65, 63}


def test_gold_bit_is_xor_of_registers():
    bits = gold_bits(0x03FF0001, 64)
    expected = [a ^ b for a, b in zip(lfsr_bits(0x001, TAPS_A, 64), lfsr_bits(0x3FF, TAPS_B, 64))]
    assert bits == expected


def test_chip_mapping():
    register = 0x017A02DB
    bits = gold_bits(register, 512)
    chip_i, chip_q = chips(register)
    assert len(chip_i) == len(chip_q) == 256
    for n in range(256):
        assert chip_i[n] == (1 if bits[2 * n] == 0 else -1)
        assert chip_q[n] == (1 if bits[2 * n + 1] == 0 else -1)


def test_unused_seed_bits_are_ignored():
    assert gold_bits(0x017A02DB, 100) == gold_bits(0xFD7AFEDB, 100)
