#!/usr/bin/env python3
"""Worst slack of each clock"""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "rim_off", "shift"]
CORNERS = ["SS", "FF"]
GROUPS = ["clk_core", "hclk", "path delay"]
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"clock_slack: {message}")
    sys.exit(1)


def worst_by_group(path):
    """Return {group: worst slack in ns} from one timing report."""
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {}
    group = None
    for line in path.read_text().splitlines():
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            if group is None:
                fail(f"{path}: a slack line comes before any path group")
            value = float(match.group(1))
            worst[group] = min(value, worst.get(group, value))
            group = None
    unknown = sorted(set(worst) - set(GROUPS))
    if unknown:
        fail(f"{path}: unexpected path groups {', '.join(unknown)}")
    if not worst:
        fail(f"{path}: no path read")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/signoff/rid/timing", help="sign-off run's timing folder")
    args = parser.parse_args()
    timing = Path(args.timing)

    # Read each mode and corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = worst_by_group(timing / mode / corner / "setup.rpt")
            hold = worst_by_group(timing / mode / corner / "hold.rpt")
            for group in ("clk_core", "hclk"):
                if group not in setup or group not in hold:
                    fail(f"{mode} {corner}: no {group} path in the setup or hold report")
            if "path delay" not in setup:
                fail(f"{mode} {corner}: no path between clocks in the setup report")
            rows.append((mode, corner, setup["clk_core"], hold["clk_core"], setup["hclk"], hold["hclk"],
                         setup["path delay"]))
            print(f"clock_slack: read {mode} {corner}", file=sys.stderr)

    # Print the table
    header = ("Mode", "Corner", "clk_core setup", "clk_core hold", "hclk setup", "hclk hold",
              "Between clocks, max delay")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for cells in [header] + [(m, c) + tuple(f"{v * 1000:+.1f} ps" for v in values) for m, c, *values in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
