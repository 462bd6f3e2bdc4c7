#!/usr/bin/env python3
"""Spare on the other rail, or a spare dropped, in the routed DEF"""

import argparse
import re
from pathlib import Path


def supply_statement(text, net):
    """Span of a supply net's statement that lists cell pins, in NETS or SPECIALNETS."""
    for match in re.finditer(r"^\s*- " + net + r" \( PIN " + net + r" \)(.*?);\s*$", text, re.MULTILINE | re.DOTALL):
        if re.search(r"\(\s*[^*\s]\S*\s+VDD\s*\)", match.group(1)):
            return match.span(1)
    raise SystemExit(f"spare fault: no statement of {net} lists cell pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path, help="DEF, edited in place")
    parser.add_argument("--spare", default="spare_ao_0_0_invx1", help="always-on spare to move to VDD_RIM")
    parser.add_argument("--drop", help="spare to take out of the layout instead")
    args = parser.parse_args()
    text = args.def_path.read_text()

    # Drop one cell of a group with its pins
    if args.drop:
        name = re.escape(args.drop)
        text, removed = re.subn(r"^\s*- " + name + r" \S+ .*?;\n", "", text, flags=re.MULTILINE)
        if removed != 1:
            raise SystemExit(f"spare fault: {args.drop} is not a component of {args.def_path}")
        text = re.sub(r"\(\s*" + name + r"\s+\S+\s*\)\s?", "", text)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text,
                      flags=re.MULTILINE)
        args.def_path.write_text(text)
        print(f"spare fault: {args.drop} dropped from {args.def_path}")
        return

    # Move the spare's VDD pin from VDD_AO to VDD_RIM
    pin = f"( {args.spare} VDD )"
    start, end = supply_statement(text, "VDD_AO")
    if pin not in text[start:end]:
        raise SystemExit(f"spare fault: {args.spare} VDD is not on VDD_AO in {args.def_path}")
    text = text[:start] + text[start:end].replace(pin, "", 1) + text[end:]
    start, _end = supply_statement(text, "VDD_RIM")
    text = text[:start] + f" {pin}" + text[start:]
    args.def_path.write_text(text)
    print(f"spare fault: {args.spare} VDD moved from VDD_AO to VDD_RIM in {args.def_path}")


if __name__ == "__main__":
    main()
