#!/usr/bin/env python3
"""Stretched clock leaf"""

import argparse
import re
import sys
from pathlib import Path



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=Path)
    parser.add_argument("--factor", type=float, default=12.0)
    parser.add_argument("--leaf", default=r"clknet_leaf_\d+_u_rim_clk_rim_",
                        help="pattern of the switched tree's leaf nets, such as rid_lp's gated nets")
    args = parser.parse_args()
    leaf = re.compile(args.leaf)
    lines = args.spef.read_text().splitlines(keepends=True)

    # Find the leaf nets of the switched tree in the name map
    leaves = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and leaf.match(words[1]):
            leaves[words[0]] = words[1]
    if not leaves:
        sys.exit(f"stretch: no leaf net of the switched clock tree in {args.spef}")

    # Pick the leaf with the most clock pins
    sections = {}
    net = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net = line.split()[1]
            if net in leaves:
                sections[net] = [index, None, 0]
        elif net in sections and line.startswith("*END"):
            sections[net][1] = index
            net = None
        elif net in sections and line.startswith("*I ") and ":CLK " in line:
            sections[net][2] += 1
    chosen = max(sections, key=lambda name: sections[name][2])
    first, last, pins = sections[chosen]
    print(f"stretch: {leaves[chosen]} drives {pins} clock pins")

    # Scale the wire capacitance and resistance of that net
    part = None
    for index in range(first, last):
        words = lines[index].split()
        if words[0] in ("*CAP", "*RES"):
            part = words[0]
        elif words[0] == "*D_NET":
            words[2] = f"{float(words[2]) * args.factor:.6g}"
            lines[index] = " ".join(words) + "\n"
        elif part and len(words) in (3, 4) and words[0].isdigit():
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            lines[index] = " ".join(words) + "\n"
    args.spef.write_text("".join(lines))
    print(f"stretch: wiring of {leaves[chosen]} scaled {args.factor:g} times in {args.spef}")


if __name__ == "__main__":
    main()
