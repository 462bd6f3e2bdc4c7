# Gold sequence generator

import numpy as np

STAGES = 10
CHIPS = 256
TAPS_A = (3, 10)
TAPS_B = (2, 3, 6, 8, 9, 10)


def seed_fields(register):
    return register & 0x3FF, (register >> 16) & 0x3FF


def lfsr_bits(seed, taps, count):
    # Hold r[1..10] in state[0..9], so seed bit k-1 loads r[k]
    state = [(seed >> k) & 1 for k in range(STAGES)]
    bits = []
    for _ in range(count):
        bits.append(state[STAGES - 1])
        feedback = 0
        for tap in taps:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:-1]
    return bits


def gold_bits(register, count):
    seed_a, seed_b = seed_fields(register)
    bits_a = lfsr_bits(seed_a, TAPS_A, count)
    bits_b = lfsr_bits(seed_b, TAPS_B, count)
    return [x ^ y for x, y in zip(bits_a, bits_b)]


def chips(register):
    bits = np.array(gold_bits(register, 2 * CHIPS), dtype=np.int64)
    chip_i = 1 - 2 * bits[0::2]
    chip_q = 1 - 2 * bits[1::2]
    return chip_i, chip_q
