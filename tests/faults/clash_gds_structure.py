#!/usr/bin/env python3
"""A GDS structure that both blocks' layouts hold, changed in one of them: the via of one name differs"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--structure", default="VIA_VIA12")
    parser.add_argument("--grow", type=int, default=4, help="database units added to each side of its first box")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.structure)
    if cell is None:
        raise SystemExit(f"clash: {args.gds} has no structure {args.structure}")
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            if shape.is_box():
                shape.box = shape.box.enlarged(args.grow, args.grow)
                layout.write(args.gds)
                print(f"clash: the first box of {args.structure} on {layout.get_info(index)} grown by {args.grow} "
                      f"units in {args.gds}")
                return
    raise SystemExit(f"clash: {args.structure} has no box in {args.gds}")


if __name__ == "__main__":
    main()
