#!/usr/bin/env python3
"""Port budget dropped from a sign-off configuration"""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def port_count(text):
    return len(tomllib.loads(text).get("timing", {}).get("port", []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path, help="configuration, edited in place unless --out is given")
    parser.add_argument("--port", default="rpt_ready", help="port whose first [[timing.port]] entry is dropped")
    parser.add_argument("--out", type=Path, help="write the changed configuration here instead")
    args = parser.parse_args()
    text = args.config.read_text()

    # Find the entry: its header, its lines, and the blank line after it
    entry = re.compile(r"^\[\[timing\.port\]\]\nname = \"" + re.escape(args.port) + r"\"\n(?:[^\[\n].*\n)*\n?",
                       re.MULTILINE)
    match = entry.search(text)
    if not match:
        sys.exit(f"config fault: no [[timing.port]] entry of {args.port} in {args.config}")

    # Drop it and make sure that exactly one entry went
    changed = text[:match.start()] + text[match.end():]
    if port_count(changed) != port_count(text) - 1:
        sys.exit(f"config fault: dropping {args.port} did not take out exactly one entry")
    out = args.out or args.config
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(changed)
    print(f"config fault: the port budget of {args.port} dropped from {args.config}, written to {out}")


if __name__ == "__main__":
    main()
