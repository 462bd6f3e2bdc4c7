#!/usr/bin/env python3
# Bump assignment of rid or a derivative

import argparse
import re
import sys


def fail(text):
    print(f"bump_table: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+", text)]


# Read the regions and the bump sites of the derived floorplan
def read_floorplan(path):
    with open(path) as stream:
        text = stream.read()
    regions = []
    rim = re.search(r"set ::rid_rim \{([^}]*)\}", text)
    ao = re.search(r"set ::rid_ao \{(.*)\}", text)
    bumps = re.search(r"set ::rid_bumps \{(.*?)\n\}", text, re.S)
    if not (rim and ao and bumps):
        fail(f"{path} lacks rid_rim, rid_ao or rid_bumps")
    regions.append(("switched (VDD_RIM)", numbers(rim.group(1))))
    strips = numbers(ao.group(1))
    for index in range(0, len(strips), 4):
        regions.append(("always-on (VDD_AO)", strips[index:index + 4]))
    sites = [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(\w+) ([\d.]+) ([\d.]+)\}", bumps.group(1))]
    if not sites:
        fail(f"{path} has no bump sites")
    return regions, sites


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Print the bump assignment as a reStructuredText list-table.")
    parser.add_argument("floorplan", help="derived floorplan (floorplan.tcl)")
    parser.add_argument("--name", default="rid", help="the design's name")
    args = parser.parse_args()
    regions, sites = read_floorplan(args.floorplan)

    # Name each site by its row from the south (A, B, ...) and its column from the west (1, 2, ...)
    rows = sorted({y for _, _, y in sites})
    columns = sorted({x for _, x, _ in sites})
    table = []
    for net, x, y in sorted(sites, key=lambda site: (site[2], site[1])):
        region = region_of(regions, x, y)
        if region is None:
            fail(f"bump {net} at ({x}, {y}) lies in no region")
        site = f"{chr(ord('A') + rows.index(y))}{columns.index(x) + 1}"
        table.append((site, net, f"({x:.3f}, {y:.3f})", region))

    print(f".. list-table:: Bump sites of {args.name}")
    print("   :header-rows: 1")
    print()
    for row in [("Site", "Net", "Centre (um)", "Region")] + table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print(f"bump_table: {len(table)} sites from {args.floorplan}", file=sys.stderr)


if __name__ == "__main__":
    main()
