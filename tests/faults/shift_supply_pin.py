#!/usr/bin/env python3
"""Supply pin of the abstract moved off its bump"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--pin", default="VDD_RIM")
    parser.add_argument("--dx", type=float, default=-50.0, help="shift in um, one bump pitch by default")
    args = parser.parse_args()
    text = args.lef.read_text()

    # Find the first shape of the pin
    pin = re.search(r"^  PIN " + re.escape(args.pin) + r"\n(.*?)^  END " + re.escape(args.pin) + r"\n", text,
                    re.DOTALL | re.MULTILINE)
    if not pin:
        raise SystemExit(f"shift: {args.lef} has no pin {args.pin}")
    shape = re.search(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", pin.group(1))
    if not shape:
        raise SystemExit(f"shift: pin {args.pin} has no shape in {args.lef}")

    # Move it along x by the given distance
    x0, y0, x1, y1 = (float(value) for value in shape.groups())
    moved = f"RECT  {x0 + args.dx:g} {y0:g} {x1 + args.dx:g} {y1:g} ;"
    start = pin.start(1) + shape.start()
    end = pin.start(1) + shape.end()
    args.lef.write_text(text[:start] + moved + text[end:])
    print(f"shift: {args.pin} shape at {x0:g} {y0:g} moved by {args.dx:g} um in {args.lef}")


if __name__ == "__main__":
    main()
