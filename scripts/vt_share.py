#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT = 0.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    if not args.netlist.is_file():
        print(f"vt: {args.netlist} does not exist")
        print("VT FAIL")
        sys.exit(1)

    # Count the kit's cells by flavour
    # Fill, tap and decap cells carry no logic and stay out of the count, which can only raise the share.
    masters = re.findall(r"^\s*(\w+)_ASAP7_75t_(SL|L|R|SRAM)\s+\S+\s*\(", args.netlist.read_text(), re.MULTILINE)
    flavours = collections.Counter(flavour for name, flavour in masters
                                   if not re.match(r"(FILLER|TAPCELL|DECAP)", name))
    total = sum(flavours.values())
    print(f"vt: {args.netlist}: {total} cells, "
          + ", ".join(f"{flavours[flavour]} {flavour}" for flavour in ("SL", "L", "R", "SRAM")))
    if total == 0:
        print("vt: the netlist holds no cells of the kit")
        print("VT FAIL")
        sys.exit(1)

    share = flavours["SL"] / total
    print(f"vt: SLVT share {100 * share:.1f}%, limit {100 * LIMIT:.0f}%")
    if share > LIMIT:
        print("VT FAIL")
        sys.exit(1)
    print("VT PASS")


if __name__ == "__main__":
    main()
