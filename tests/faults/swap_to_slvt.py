#!/usr/bin/env python3
"""Cells of one unit swapped to SLVT"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--unit", default="u_rim/u_qf/")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Rename the LVT and RVT masters of every instance under the unit
    pattern = re.compile(r"^(\s*\w+)_ASAP7_75t_(?:R|L)(\s+\\" + re.escape(args.unit) + ")", re.MULTILINE)
    text, count = pattern.subn(r"\1_ASAP7_75t_SL\2", text)
    if count == 0:
        raise SystemExit(f"slvt: no LVT or RVT cell under {args.unit} in {args.netlist}")
    args.netlist.write_text(text)
    print(f"slvt: {count} cells under {args.unit} swapped to SLVT in {args.netlist}")


if __name__ == "__main__":
    main()
