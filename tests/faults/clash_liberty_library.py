#!/usr/bin/env python3
"""A timing view whose library takes the other block's library name"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--name", required=True, help="the library name to give it, such as rid_SS")
    args = parser.parse_args()
    text = args.liberty.read_text()
    text, count = re.subn(r"^library \(\w+\) \{", f"library ({args.name}) {{", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"clash: {args.liberty} has no library group")
    args.liberty.write_text(text)
    print(f"clash: the library of {args.liberty} renamed {args.name}")


if __name__ == "__main__":
    main()
