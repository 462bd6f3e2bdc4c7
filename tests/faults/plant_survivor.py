#!/usr/bin/env python3
"""Surviving mutant planted in the survivor testbench"""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLANTED = ROOT / "tests/survivors/planted.svh"
COLUMNS = {"rid": 8, "rid16": 16, "rid_950mhz": 8, "rid_lp": 8}

# Forces that repeat each mutant of the sign-off draw, by its number
# A force on the clock gate's SE pin reaches the whole test_mode net in the simulator, so mutant 18 is forced on
# the cell model's own copy of that pin.
MUTANTS = {
    14: ("the clamp of the window start pulse stuck open",
         ["dut.u_iso.u_clamp_win_start.u_cell.B = 1'b1"]),
    18: ("the switched clock gate's test enable stuck at 0",
         ["dut.u_rim.u_cg.u_icg.delayed_SE = 1'b0"]),
    27: ("the last column's move bit stuck at 0",
         ["dut.u_rim.u_corr.g_group[{group}].g_column[3].u_column.move[0] = 1'b0"]),
    # rid_lp's draw: an SRAM clock gate's test enable stuck at 1, forced on the cell model's own copy of the pin
    17: ("the test enable of sample SRAM 2's clock gate stuck at 1",
         ["dut.u_rim.u_ingest.u_ram2.u_cg.u_icg.delayed_SE = 1'b1"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--top", default="rid", choices=sorted(COLUMNS))
    args = parser.parse_args()

    what, forces = MUTANTS[args.mutant]
    group = COLUMNS[args.top] // 4 - 1
    lines = [f"  force {force.format(group=group)};\n" for force in forces]
    PLANTED.write_text(f"// Mutant {args.mutant}\n\n  initial begin\n" + "".join(f"  {line}" for line in lines)
                       + "  end\n")
    print(f"plant: mutant {args.mutant} of {args.top}, {what}, written to {PLANTED}")


if __name__ == "__main__":
    main()
