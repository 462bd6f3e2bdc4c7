#!/usr/bin/env python3
"""Cell of a routed DEF moved by one database unit"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path, help="DEF, edited in place unless --out is given")
    parser.add_argument("--out", type=Path, help="write the changed DEF here instead")
    args = parser.parse_args()
    text = args.def_path.read_bytes()

    # Find the first placed component
    components = text.find(b"\nCOMPONENTS ")
    match = re.compile(rb"^ +- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", re.MULTILINE).search(
        text, components)
    if components < 0 or not match:
        sys.exit(f"start fault: no placed component in {args.def_path}")

    # Change the last digit of its x
    position = match.end(3) - 1
    digit = (text[position] - ord("0") + 1) % 10
    changed = text[:position] + bytes([ord("0") + digit]) + text[position + 1:]
    out = args.out or args.def_path
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_bytes(changed)
    print(f"start fault: {match.group(1).decode()} ({match.group(2).decode()}) at x {match.group(3).decode()} "
          f"now at x {match.group(3).decode()[:-1]}{digit}, written to {out}")


if __name__ == "__main__":
    main()
