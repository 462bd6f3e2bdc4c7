#!/usr/bin/env python3
"""Parasitics that name the other block as their design, as if taken from its layout"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=Path)
    parser.add_argument("--design", required=True, help="the other block's name")
    args = parser.parse_args()
    text = args.spef.read_text()
    text, count = re.subn(r'^\*DESIGN "[^"]*"', f'*DESIGN "{args.design}"', text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"name: {args.spef} has no *DESIGN line")
    args.spef.write_text(text)
    print(f"name: the design of {args.spef} is now {args.design}")


if __name__ == "__main__":
    main()
