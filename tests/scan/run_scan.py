#!/usr/bin/env python3
"""Scan shift run"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8


def fail(message):
    print(f"scan: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].isdigit():
            lengths[int(words[0])] = int(words[1])
    missing = [k for k in range(CHAINS) if k not in lengths]
    if missing:
        fail(f"{path} lists no chain {missing}")
    return lengths


def count_flops(netlist):
    masters = re.findall(r"^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(", netlist, re.MULTILINE)
    scan = sum(1 for name in masters if re.match(r"SDF[HL]x", name))
    plain = sorted({name for name in masters if re.match(r"(DFF|DHL|DLL)", name)})
    return scan, plain


def kit_models():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(platform.glob("asap7sc7p5t_*.v")) + [platform / "empty.v"]
    if not all(path.is_file() for path in models) or len(models) < 6:
        fail(f"the kit's cell models are missing in {platform}")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rid", help="the design's top module, rid or rid16")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    args = parser.parse_args()

    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE names no simulator")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} does not exist")

    # Check that every flop is on a chain
    lengths = read_chains(args.chains)
    print(f"scan: chains from {args.chains}: " + ", ".join(f"{k}:{lengths[k]}" for k in range(CHAINS)))
    netlist = args.netlist.read_text()
    scan_flops, plain = count_flops(netlist)
    print(f"scan: {args.netlist} holds {scan_flops} scan flops")
    if plain:
        fail(f"flops without scan remain: {', '.join(plain)}")
    if scan_flops != sum(lengths.values()):
        fail(f"the chains hold {sum(lengths.values())} flops, the netlist {scan_flops}")

    # Map every threshold voltage onto the kit's RVT models
    # The kit ships behavioural models for RVT only, and the flavours differ in timing alone.
    args.work.mkdir(parents=True, exist_ok=True)
    simulated = args.work / "netlist.v"
    simulated.write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist))

    # List sources and run the shift
    sources = [simulated, *sorted((ROOT / "tb/models").glob("fakeram_*.sv")), *kit_models(),
               ROOT / "tests/scan/scan_shift_tb.sv"]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    plusargs = [f"+chain{k}={lengths[k]}" for k in range(CHAINS)]
    print(f"scan: simulating {len(sources)} files in {args.work}")
    log = args.work / "scan_shift.log"
    with open(log, "w") as record:
        process = subprocess.Popen([*simulate, "scan_shift_tb", str(file_list), "-D", f"RID_TOP={args.top}", *plusargs],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
        output = []
        for line in process.stdout:
            print(line, end="")
            record.write(line)
            output.append(line.strip())
        status = process.wait()

    if status != 0 or "SCAN PASS" not in output or "SCAN FAIL" in output:
        fail(f"the shift run ended with status {status}, see {log}")
    print("scan: every chain shifts intact")


if __name__ == "__main__":
    main()
