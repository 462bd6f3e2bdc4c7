#!/usr/bin/env python3
# Busy bit bounds of COMMIT and CLEAR

import argparse
import sys


def leg(phase, core, hclk):
    # one direction of a handshake, in hclk cycles, from the time to the next clk_core edge
    return 3 + (phase + 2 * core) // hclk


def bounds(hclk_ps, core_ps):
    """Shortest and longest busy length in hclk cycles, periods in whole ps."""
    if not 0 < core_ps < hclk_ps:
        raise ValueError(f"clk_core period {core_ps} ps must lie between 0 and the hclk period {hclk_ps} ps")

    # Work in half ps, so that the odd phases stand for every open interval between the breakpoints.
    hclk = 2 * hclk_ps
    core = 2 * core_ps
    shortest = None
    longest = None
    for theta in range(1, core, 2):

        # time from hclk edge n to the next clk_core edge, with clk_core edges at theta + j * core
        def phase(n):
            return (theta - n * hclk) % core

        def after(n):
            return n + leg(phase(n), core, hclk)

        def round_trip(n):
            return after(after(n))

        # longest: the request starts with a snapshot request and misses its next rise by one cycle
        end = 0
        for _ in range(5):
            end = after(end)
        length = 1 + end
        longest = length if longest is None else max(longest, length)

        # shortest: the latest start before a snapshot rise that still catches the loop's next rise
        rise = round_trip(0)
        start = rise - 1
        while round_trip(start) >= round_trip(rise):
            start -= 1
        length = 1 + after(round_trip(rise)) - start
        shortest = length if shortest is None else min(shortest, length)
    return shortest, longest


def main():
    parser = argparse.ArgumentParser(description="COMMIT_BUSY and CLEAR_BUSY bounds in hclk cycles")
    parser.add_argument("--hclk-ps", type=int, default=2500)
    parser.add_argument("--core-ps", type=int, required=True)
    parser.add_argument("--plusargs", action="store_true", help="print as +busy_min= +busy_max=")
    args = parser.parse_args()

    try:
        shortest, longest = bounds(args.hclk_ps, args.core_ps)
    except ValueError as error:
        print(f"busy_bounds: {error}", file=sys.stderr)
        return 1
    if args.plusargs:
        print(f"+busy_min={shortest} +busy_max={longest}")
    else:
        print(f"busy: hclk {args.hclk_ps} ps, clk_core {args.core_ps} ps: {shortest} to {longest} hclk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
