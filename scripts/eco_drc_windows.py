#!/usr/bin/env python3
"""Windows of sign-off's DRC that hold the change's wiring."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from change_list import read_def, shapes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, action="append",
                        help="sign-off's drc folder of a run; given more than once, the windows of every run count")
    parser.add_argument("--final", required=True, help="routed DEF of the change")
    parser.add_argument("--changes", required=True, help="pins joined by the edit (changes.tsv)")
    args = parser.parse_args()

    # Read each window's extent from its vias
    # A window's file keeps every wire that reaches into it whole, and its top cell spans the die, so the vias,
    # which are small, mark the part that the deck reads. The kit's GDS numbers the cut layers V1 to V8 21 to 85.
    windows = {}
    paths = [(run, path) for run, folder in enumerate(args.drc) for path in glob.glob(os.path.join(folder, "window*.gds"))]
    for run, path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc windows: {path} has no top cell")
        cuts = db.Region()
        for layer in (21, 25, 35, 45, 55, 65, 75, 85):
            index = layout.find_layer(layer, 0)
            if index is not None:
                cuts += db.Region(top.begin_shapes_rec(index))
        if cuts.is_empty():
            sys.exit(f"drc windows: {path} has no via")
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        windows[f"{run}.{number}" if len(args.drc) > 1 else str(number)] = cuts.bbox().to_dtype(layout.dbu)
    if not windows:
        sys.exit(f"drc windows: no window in {' '.join(args.drc)}")
    print(f"drc windows: {len(windows)} windows drawn in {len(args.drc)} runs")

    # Measure each changed net's wire inside the drawn windows
    with open(args.changes) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")][1:]
    names = sorted({row[3] for row in rows} | {row[4] for row in rows} - {"-"})
    _, nets = read_def(args.final)
    drawn = db.Region()
    for box in windows.values():
        drawn.insert(db.Box(int(box.left * 1000), int(box.bottom * 1000), int(box.right * 1000), int(box.top * 1000)))
    drawn.merge()
    total = inside = 0.0
    for name in names:
        if name == "-":
            continue
        wires = [shape for shape in shapes(nets[name]) if shape[0] == "wire"]
        length = covered = 0.0
        hits = set()
        for _, _, x1, y1, x2, y2 in wires:
            length += (x2 - x1 + y2 - y1) / 1000
            for part in (drawn & db.Region(db.Box(x1, y1, x2 + (x1 == x2), y2 + (y1 == y2)))).each():
                box = part.bbox()
                covered += (box.width() + box.height() - 1) / 1000
            segment = db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000)
            for number, box in windows.items():
                if segment.overlaps(box) or segment.inside(box) or box.contains(segment.center()):
                    hits.add(number)
        total += length
        inside += covered
        listed = " ".join(sorted(hits, key=lambda name: [int(part) for part in name.split(".")])) or "none"
        print(f"drc windows: {name}: {covered:.1f} of {length:.1f} um of wire drawn, windows {listed}")
    print(f"drc windows: {inside:.1f} of {total:.1f} um of the changed nets' wire lies in drawn windows")


if __name__ == "__main__":
    main()
