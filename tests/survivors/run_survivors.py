#!/usr/bin/env python3
"""Survivor checks on the RTL"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"survivors: {message}")
    print("SURVIVORS FAIL")
    sys.exit(1)


def design_sources(top, description=None):
    # A design file named on the command line lists its sources from the current folder, and the default one
    # from the folder above tests/.
    base = Path.cwd() if description else ROOT
    description = description or ROOT / ("design.json" if top == "rid" else f"designs/{top}.json")
    if not description.is_file():
        fail(f"{description} does not exist")
    design = json.loads(description.read_text())
    if design.get("top") != top:
        fail(f"{description} describes {design.get('top')}, not {top}")
    sources = [base / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    return sources


def kit_models():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(platform.glob("asap7sc7p5t_*.v"))
    if len(models) < 5:
        fail(f"the kit's cell models are missing in {platform}")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rid", help="the design's top module, such as rid or rid16")
    parser.add_argument("--design", type=Path, help="the design file, when it lies outside this copy of the sources")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()
    work = args.work or ROOT / "build" / args.top / "checks/survivors"

    simulate = shlex.split(os.environ.get("SIMULATE", str(ROOT / "tools/simulate.sh")))
    sram_models = sorted((ROOT / "tb/models").glob("fakeram_*.sv"))
    if len(sram_models) < 2:
        fail("the project's SRAM models are missing in tb/models")

    # List the RTL, the cell and SRAM models, the checks and the testbench
    sources = [*design_sources(args.top, args.design), *sram_models, *kit_models(), HERE / "survivor_checks.sv",
               HERE / "survivors_tb.sv"]
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    options = ["-D", f"RID_TOP={args.top}"]

    # A planted fault is announced, so that no one takes its run for a clean one
    planted = HERE / "planted.svh"
    if planted.is_file():
        print(f"survivors: fault planted from {planted}")
        options += ["-D", "PLANTED_FAULT", f"+incdir+{HERE}"]

    # Run the testbench
    print(f"survivors: simulating {args.top} from {len(sources)} files in {work}")
    log = work / "survivors.log"
    start = time.monotonic()
    with open(log, "w") as record:
        process = subprocess.Popen([*simulate, "survivors_tb", str(file_list), *options],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        output = []
        for line in process.stdout:
            print(line, end="", flush=True)
            record.write(line)
            output.append(line.strip())
        status = process.wait()
    seconds = time.monotonic() - start

    errors = [line for line in output if line.startswith("survivors: error")]
    if status != 0 or errors or "SURVIVORS PASS" not in output or "SURVIVORS FAIL" in output:
        fail(f"{args.top} failed after {seconds:.1f} s with status {status} and {len(errors)} errors, see {log}")
    print(f"survivors: {args.top} passed in {seconds:.1f} s")


if __name__ == "__main__":
    main()
