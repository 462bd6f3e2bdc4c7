#!/usr/bin/env python3
# Cells per unit of rid or a derivative

import argparse
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("u_ao", ["u_ao"]),
    ("u_iso", ["u_iso"]),
    ("u_rim.u_ingest", ["u_rim", "u_ingest"]),
    ("u_rim.u_seqgen", ["u_rim", "u_seqgen"]),
    ("u_rim.u_corr", ["u_rim", "u_corr"]),
    ("u_rim.u_qf", ["u_rim", "u_qf"]),
    ("u_rim.u_det", ["u_rim", "u_det"]),
]

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in KEYWORDS:
                current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def read_areas(pattern):
    areas = {}
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if cell and match and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def leaf_cells(modules, name):
    cells = []
    for cell_type, _ in modules.get(name, []):
        if cell_type in modules:
            cells.extend(leaf_cells(modules, cell_type))
        else:
            cells.append(cell_type)
    return cells


def find_module(modules, top, path):
    module = top
    for instance in path:
        found = [cell for cell, name in modules[module] if name == instance]
        if not found:
            raise SystemExit(f"count_cells: no instance {'.'.join(path)} in the netlist")
        module = found[0]
    return module


def figures(cells, areas):
    logic = [cell for cell in cells if not cell.startswith("fakeram")]
    return {
        "cells": len(logic),
        "flops": sum(1 for cell in logic if FLOP.match(cell)),
        "buffers": sum(1 for cell in logic if BUFFER.match(cell)),
        "slvt": sum(1 for cell in logic if cell.endswith("_SL")),
        "macros": len(cells) - len(logic),
        "area": sum(areas.get(cell, 0.0) for cell in logic),
        "macro_area": sum(areas.get(cell, 0.0) for cell in cells if cell not in logic),
    }


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in the synthesized netlist.")
    parser.add_argument("netlist", nargs="?", default="build/rid/synth/rid.v")
    parser.add_argument("--top", default="rid")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM/*SS*.lib*"))
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        raise SystemExit(f"count_cells: no netlist at {args.netlist}")
    print(f"count_cells: reading {args.netlist}", flush=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"count_cells: no module {args.top} in {args.netlist}")
    print("count_cells: reading cell areas from the slow-corner Liberty", flush=True)
    areas = read_areas(args.liberty)
    areas.update(read_areas(os.path.join(os.path.dirname(args.liberty), "fakeram_256x*.lib")))

    rows = []
    for label, path in UNITS:
        rows.append((label, figures(leaf_cells(modules, find_module(modules, args.top, path)), areas)))
    every = figures(leaf_cells(modules, args.top), areas)
    counted = sum(row["cells"] for _, row in rows)
    rest = {key: every[key] - sum(row[key] for _, row in rows) for key in every}
    rows.append((f"rest of {args.top} and u_rim", rest))
    rows.append(("total", every))
    if every["cells"] == 0 or counted == 0:
        raise SystemExit("count_cells: the netlist holds no standard cells")

    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'buf/inv':>8} {'SLVT %':>7} {'macros':>7} {'cell um2':>10}")
    for label, row in rows:
        share = 100.0 * row["slvt"] / row["cells"] if row["cells"] else 0.0
        print(f"{label:24} {row['cells']:8d} {row['flops']:7d} {row['buffers']:8d} {share:7.1f}"
              f" {row['macros']:7d} {row['area']:10.1f}")
    print(f"SRAM area {every['macro_area']:.1f} um2, cells without buffers and inverters "
          f"{every['cells'] - every['buffers']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
