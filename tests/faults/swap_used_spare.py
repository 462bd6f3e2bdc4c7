#!/usr/bin/env python3
"""Used spare swapped in a change list"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", type=Path, help="change list of a metal-only change")
    parser.add_argument("--spare", default="spare_ao_1_6_sdfhx1", help="used spare whose lines are renamed")
    parser.add_argument("--to", default="spare_ao_0_3_sdfhx1", help="unused spare of the same kind that they name")
    parser.add_argument("--keep", action="store_true", help="keep the spare's lines and add the renamed ones")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Rename the spare in every line of the list, so that it names a spare that the layout leaves unused
    lines = []
    swapped = 0
    for line in args.changes.read_text().splitlines():
        columns = line.split("\t")
        if columns[0] != args.spare:
            lines.append(line)
            continue
        if args.keep:
            lines.append(line)
        lines.append("\t".join([args.to] + columns[1:]))
        swapped += 1
    if not swapped:
        sys.exit(f"spare fault: {args.changes} names no {args.spare}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"spare fault: {swapped} lines of {args.spare} in {args.changes} name {args.to}" +
          (" as well" if args.keep else "") + f", written to {args.out}")


if __name__ == "__main__":
    main()
