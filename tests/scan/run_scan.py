#!/usr/bin/env python3
"""Scan shift run"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8
SPARE = re.compile(r"^spare_")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"scan: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    ends = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].isdigit():
            lengths[int(words[0])] = int(words[1])
            ends[int(words[0])] = [word.replace("\\", "") for word in words[2:4]]
    missing = [k for k in range(CHAINS) if k not in lengths]
    if missing:
        fail(f"{path} lists no chain {missing}")
    return lengths, ends


def count_flops(netlist):
    scan = []
    plain = set()
    for master, name in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(", netlist, re.MULTILINE):
        if re.match(r"SDF[HL]x", master):
            scan.append(name.lstrip("\\"))
        elif re.match(r"(DFF|DHL|DLL)", master):
            plain.add(master)
    return scan, sorted(plain)


def read_flops(netlist, names):
    """Pins of the named flops, and the number of pins on each net."""
    uses = defaultdict(int)
    found = {}
    for match in INSTANCE.finditer(netlist):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for net in pins.values():
            uses[net] += 1
        if match.group(2) in names:
            found[match.group(2)] = pins
    if len(found) != len(names):
        fail(f"{len(names) - len(found)} spare flops of the netlist could not be read")
    return found, uses


def chained_spares(found, uses):
    """Spare flops whose scan input or output is wired to anything but their group's tie net."""
    wired = []
    for name, pins in sorted(found.items()):
        tie = re.sub(r"_[a-z0-9]+$", "_tie", name)
        if pins.get("SI") != tie or pins.get("SE") != tie:
            wired.append(f"{name} (SI on {pins.get('SI') or 'nothing'})")
        for output in ("Q", "QN"):
            if pins.get(output) and uses[pins[output]] > 1:
                wired.append(f"{name} ({output} drives {pins[output]})")
    return wired


def functional_faults(found, uses):
    """Used spare flops must be clocked and loaded, with their scan pins still on the tie net."""
    faults = []
    for name, pins in sorted(found.items()):
        tie = re.sub(r"_[a-z0-9]+$", "_tie", name)
        if pins.get("SI") != tie or pins.get("SE") != tie:
            faults.append(f"{name} has SI on {pins.get('SI') or 'nothing'} and SE on {pins.get('SE') or 'nothing'}, "
                          f"not on {tie}")
        if pins.get("CLK") in (None, tie):
            faults.append(f"{name} has CLK on {pins.get('CLK') or 'nothing'}, so the change does not clock it")
        if not any(pins.get(output) and uses[pins[output]] > 1 for output in ("Q", "QN")):
            faults.append(f"{name} drives nothing, so the change does not use it")
    return faults


# Spare flops that a metal-only change put to use, from its change list
def changed_flops(path, scan_flops):
    if not path.is_file():
        fail(f"{path} does not exist")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = [line.split("\t") for line in lines[1:]]
    if not lines or lines[0].split("\t") != ["instance", "cell", "pin", "from", "to"] or \
            any(len(row) != 5 for row in rows):
        fail(f"{path} is not a change list with the columns instance, cell, pin, from and to")
    return {row[0] for row in rows if SPARE.match(row[0]) and row[0] in scan_flops}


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
    parser.add_argument("--changes", type=Path,
                        help="change list of a metal-only change, whose spare flops are functional flops")
    args = parser.parse_args()

    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE names no simulator")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} does not exist")

    # Check that every flop but the spares is on a chain
    lengths, ends = read_chains(args.chains)
    print(f"scan: chains from {args.chains}: " + ", ".join(f"{k}:{lengths[k]}" for k in range(CHAINS)))
    netlist = args.netlist.read_text()
    scan_flops, plain = count_flops(netlist)
    functional = changed_flops(args.changes, set(scan_flops)) if args.changes else set()
    spares = {name for name in scan_flops if SPARE.match(name)} - functional
    print(f"scan: {args.netlist} holds {len(scan_flops)} scan flops, {len(spares)} of them spares set apart")
    if args.changes:
        print(f"scan: spare flops that {args.changes} uses, set apart as functional flops: "
              f"{', '.join(sorted(functional)) or 'none'}")
    if plain:
        fail(f"flops without scan remain: {', '.join(plain)}")
    listed = [f"{name} at an end of chain {k}" for k in range(CHAINS) for name in ends[k]
              if SPARE.match(name) or name in functional]
    if listed:
        fail(f"spare flop {listed[0]} in {args.chains}")
    found, uses = read_flops(netlist, spares | functional)
    wired = chained_spares({name: found[name] for name in spares}, uses)
    if wired:
        fail(f"spare flop {wired[0]} is on a chain in {args.netlist}" +
             (f", and {len(wired) - 1} more" if len(wired) > 1 else ""))
    faults = functional_faults({name: found[name] for name in functional}, uses)
    if faults:
        fail(faults[0] + (f" ({len(faults)} faults in all)" if len(faults) > 1 else ""))
    beside = len(scan_flops) - len(spares) - len(functional)
    if beside != sum(lengths.values()):
        fail(f"the chains hold {sum(lengths.values())} flops, the netlist {beside} beside the spares"
             + (" and the functional flops of the change" if args.changes else ""))
    print(f"scan: {len(spares)} spare flops on no chain, their scan pins on their groups' tie nets")
    for name in sorted(functional):
        print(f"scan: {name} is a functional flop on no chain, clocked from {found[name]['CLK']}, "
              f"its scan pins on its group's tie net")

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
