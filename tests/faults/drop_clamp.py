#!/usr/bin/env python3
"""Clamp of a switched output replaced by a buffer"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--clamp", default="u_clamp_smp_ready")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Find the clamp gate, whose A input comes from u_rim and whose B input is the clamp enable
    name = re.escape(f"\\u_iso/{args.clamp}/u_cell ")
    match = re.search(r"^ (AND2x\d+_ASAP7_75t_\w+) " + name + r"\s*\((.*?)\);", text, re.DOTALL | re.MULTILINE)
    if not match:
        sys.exit(f"clamp: no AND2 clamp gate u_iso/{args.clamp}/u_cell in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)))
    print(f"clamp: u_iso/{args.clamp}/u_cell is {match.group(1)}, A {pins['A'].strip()}, B {pins['B'].strip()}")

    # Put a buffer in its place
    buffer = f" BUFx2_ASAP7_75t_R \\u_iso/{args.clamp}/u_cell  (.A({pins['A']}),\n    .Y({pins['Y']}));"
    args.netlist.write_text(text[:match.start()] + buffer + text[match.end():])
    print(f"clamp: u_iso/{args.clamp}/u_cell replaced by a buffer in {args.netlist}")


if __name__ == "__main__":
    main()
