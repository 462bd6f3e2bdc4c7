#!/usr/bin/env python3
"""Power sequencing run"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SWITCHED = "u_rim/"


def fail(message):
    print(f"power_seq: {message}")
    print("POWER SEQ FAIL")
    sys.exit(1)


def kit_models():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(platform.glob("asap7sc7p5t_*.v")) + [platform / "empty.v"]
    if not all(path.is_file() for path in models) or len(models) < 6:
        fail(f"the kit's cell models are missing in {platform}")
    return models


def output_pins(models):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in models:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", path.read_text(), re.DOTALL | re.MULTILINE):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration)
                pins.update(re.findall(r"\w+", declaration.split("input")[0]))
            outputs[name] = pins
    return outputs


def switched_nets(netlist, outputs):
    """Nets that a cell of the switched domain drives."""
    nets = []
    seen = set()
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.DOTALL | re.MULTILINE):
        if not name.lstrip("\\").startswith(SWITCHED):
            continue
        if master not in outputs:
            fail(f"no model gives the pins of {master} ({name})")
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            if pin not in outputs[master]:
                continue
            for net in connection.strip(" {}").split(","):
                net = net.strip()
                if net and "'" not in net and net not in seen:
                    seen.add(net)
                    nets.append(net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rid", help="the design's top module, rid or rid16")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/power_seq")
    parser.add_argument("--design", type=Path, help="the design file, whose first clock gives the clk_core period")
    args = parser.parse_args()

    # Run clk_core at the design's own period
    period = 1.176
    if args.design:
        if not args.design.is_file():
            fail(f"{args.design} does not exist")
        clock = json.loads(args.design.read_text())["clocks"][0]
        if clock.get("port") != "clk_core":
            fail(f"the first clock of {args.design} is {clock.get('port')}, not clk_core")
        period = float(clock["period_ns"])
    print(f"power_seq: clk_core at {period} ns")

    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE names no simulator")
    if not args.netlist.is_file():
        fail(f"{args.netlist} does not exist")
    sram_models = sorted((ROOT / "tb/models").glob("fakeram_*.sv"))
    if len(sram_models) < 2:
        fail("the project's SRAM models are missing in tb/models")

    # Map every threshold voltage onto the kit's RVT models
    # The kit ships behavioural models for RVT only, and the flavours differ in timing alone.
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", args.netlist.read_text())
    simulated = args.work / "netlist.v"
    simulated.write_text(netlist)

    # Find every net that the switched domain drives
    nets = switched_nets(netlist, output_pins(kit_models() + sram_models))
    print(f"power_seq: {len(nets)} nets driven from {SWITCHED[:-1]} in {args.netlist}")
    if not nets:
        fail(f"the netlist has no cells under {SWITCHED[:-1]}")

    # Write the supply model, which forces those nets unknown while VDD_RIM is off
    # A trailing space ends each escaped name.
    supply = args.work / "rim_supply.sv"
    with open(supply, "w") as text:
        text.write("// Switched supply\n\nmodule rim_supply;\n\n  task automatic off();\n")
        text.writelines(f"    force power_seq_tb.dut.{net} = 1'bx;\n" for net in nets)
        text.write("  endtask\n\n  task automatic on();\n")
        text.writelines(f"    release power_seq_tb.dut.{net} ;\n" for net in nets)
        text.write("  endtask\n\nendmodule\n")

    # List sources and run the sequence
    sources = [simulated, *sram_models, *kit_models(), supply, ROOT / "tests/power_seq/power_seq_tb.sv"]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    print(f"power_seq: simulating {len(sources)} files in {args.work}")
    log = args.work / "power_seq.log"
    with open(log, "w") as record:
        process = subprocess.Popen([*simulate, "power_seq_tb", str(file_list), "-D", f"RID_TOP={args.top}",
                                    "-D", f"RID_CORE_HALF_NS={period / 2:.4f}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
        output = []
        for line in process.stdout:
            print(line, end="")
            record.write(line)
            output.append(line.strip())
        status = process.wait()

    if status != 0 or "POWER SEQ PASS" not in output or "POWER SEQ FAIL" in output:
        fail(f"the run ended with status {status}, see {log}")
    print("power_seq: no always-on output or register read was unknown")


if __name__ == "__main__":
    main()
