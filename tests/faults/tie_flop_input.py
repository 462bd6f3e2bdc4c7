#!/usr/bin/env python3
"""Flop input tied to its group's tie net"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--instance", default="spare_ao_1_6_sdfhx1", help="spare flop of a metal-only change")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Find the instance and the net on its pin
    match = re.search(r"^\s*\w+\s+" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.DOTALL | re.MULTILINE)
    if not match:
        sys.exit(f"tie fault: no instance {args.instance} in {args.netlist}")
    pin = re.search(r"\." + args.pin + r"\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"tie fault: {args.instance} has no pin {args.pin}")

    # Move the pin to the tie net of its spare group
    tie = re.sub(r"_[a-z0-9]+$", "_tie", args.instance)
    start = match.start(1) + pin.start(1)
    end = match.start(1) + pin.end(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + tie + text[end:])
    print(f"tie fault: {args.instance}/{args.pin} moved from {pin.group(1)} to {tie}, written to {args.out}")


if __name__ == "__main__":
    main()
