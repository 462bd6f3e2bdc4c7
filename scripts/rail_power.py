#!/usr/bin/env python3
"""Power of each supply rail over the peak interval of the sustained run, for the integration notes.

Reads the per-instance power that a whole sign-off run wrote (power/instances.tsv in its folder) and the
netlist with supply connections of the hand-off (DESIGN.pg.v), which gives the rail of each instance's
supply pin, and adds to each SRAM the specification's estimate of its power (power.macro_mw of the limits), as
sign-off does. Prints each VDD rail's power and the total that VSS returns, in mW. An instance that the power
report names but the netlist doesn't, or one on no known rail, is an error, as is a total that differs from the
report's own by more than 0.01 mW.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD_AO", "VDD_RIM")


def instance_rails(netlist):
    """Instance name to the VDD rail on its supply pins, from the netlist with supply connections."""
    text = netlist.read_text()
    rails = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        name = match.group(2).lstrip("\\")
        found = {rail for rail in RAILS if re.search(r"\.\w+\(\s*" + rail + r"\s*\)", match.group(3))}
        if found:
            if len(found) > 1:
                raise SystemExit(f"rail_power: {name} is on {sorted(found)}")
            rails[name] = found.pop()
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--netlist", type=Path, required=True, help="the hand-off's DESIGN.pg.v")
    parser.add_argument("--limits", type=Path, required=True, help="the design's locked limits")
    args = parser.parse_args()
    macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]

    rails = instance_rails(args.netlist)
    power = {rail: 0.0 for rail in RAILS}
    with open(args.signoff / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"])
            name = row["instance"].replace("\\", "")
            if name not in rails:
                if watts == 0.0:
                    continue
                raise SystemExit(f"rail_power: {name} draws {watts} W but has no rail in {args.netlist}")
            power[rails[name]] += watts + macro_mw.get(row["cell"], 0.0) * 1e-3
    report = json.loads((args.signoff / "report.json").read_text())
    total = report["figures"]["power_mw"]
    own = sum(power.values()) * 1e3
    if abs(own - total) > 0.01:
        raise SystemExit(f"rail_power: the rails add up to {own:.3f} mW, the report to {total:.3f} mW")
    for rail in RAILS:
        print(f"{rail}: {power[rail] * 1e3:.2f} mW")
    print(f"VSS: {own:.2f} mW returned, the report's total of {total:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
