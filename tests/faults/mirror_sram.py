#!/usr/bin/env python3
"""SRAM mirrored in the placed DEF"""

import argparse
import re
from pathlib import Path

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--instance", default="u_rim/u_ingest/u_ram1/u_macro")
    args = parser.parse_args()
    text = args.def_path.read_text()

    # Mirror the macro about its vertical axis, which moves its pin edge to the other side
    pattern = re.compile(r"^(\s*- " + re.escape(args.instance) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match or match.group(2) not in MIRROR:
        raise SystemExit(f"mirror: {args.instance} is not placed in {args.def_path}")
    turned = MIRROR[match.group(2)]
    args.def_path.write_text(text[:match.start(2)] + turned + text[match.end(2):])
    print(f"mirror: {args.instance} turned from {match.group(2)} to {turned} in {args.def_path}")


if __name__ == "__main__":
    main()
