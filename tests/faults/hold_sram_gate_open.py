#!/usr/bin/env python3
"""SRAM clock gate held open"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", type=Path, default=Path("build/rid_lp/src"), help="rid_lp's patched copy")
    args = parser.parse_args()

    # Bring the copy and its testbench patches up to date first, so that the check's own make call keeps the fault
    print(f"gate fault: bringing {args.sources} up to date")
    subprocess.run(["make", "--no-print-directory", "DESIGN=rid_lp", "lp-test-sources"], check=True)

    # Tie the gate's enable high, so that every macro sees every clock edge
    path = args.sources / "rtl/rid_sram_clock_gate.sv"
    if not path.is_file():
        sys.exit(f"gate fault: no {path}")
    text = path.read_text()
    changed, count = re.subn(r"\.ENA(\s*)\(\s*enable\s*\)", r".ENA\1(1'b1)", text)
    if count != 1:
        sys.exit(f"gate fault: {count} enable pins found in {path}, not one")
    path.write_text(changed)
    print(f"gate fault: the SRAM clock gate's ENA tied to 1'b1, written to {path}")


if __name__ == "__main__":
    main()
