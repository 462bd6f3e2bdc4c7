#!/usr/bin/env python3
"""RTL proof of rid_lp against release 1.3"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
KIT_FLAVOURS = ["RVT", "LVT", "SLVT"]
SRAM_GATE = "u_cg.u_icg"
SRAM_MACRO = "u_macro"
MACRO_CLOCK = "clk"
MACRO_ENABLE = "ce_in"
TEST_ENABLE = "scan_en"
SEQUENTIAL = re.compile(r"dff|latch|mem|^\$sr$|^\$ff$|^\$any|^\$check$|^\$print$")
SHOWN = 12


def fail(message):
    print(f"LP PROOF FAIL: {message}")
    sys.exit(1)


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def read_design(path):
    if not path.is_file():
        fail(f"no design file {path}")
    design = json.loads(path.read_text())
    files = [Path(name) for name in design.get("files", [])]
    missing = [str(name) for name in files if not name.is_file()]
    if not files or missing:
        fail(f"{path} names sources that do not exist: {listed(missing) or 'none listed'}")
    if not design.get("macros"):
        fail(f"{path} names no macros")
    return design["top"], files, design["macros"]


def liberty_files(macros):
    files = [LIBERTY / f"{macro}.lib" for macro in macros]
    for group in KIT_GROUPS:
        for flavour in KIT_FLAVOURS:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} library of the kit in {LIBERTY}")
            files.append(found[0])
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing libraries: {listed(missing)}")
    return files


def run(command, log, timeout):
    started = time.monotonic()
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(log, "w") as record:
            result = subprocess.run(command, stdout=record, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error.strerror}")
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "ERROR" in line][-3:]
        fail(f"{command[0]} stopped with status {result.returncode}: {' '.join(errors)}, see {log}")
    return time.monotonic() - started


def cut_script(work, side, top, files, libraries, macros):
    """Elaborate one side and cut it at the kit cells and macros that it instantiates."""
    boxes = "t:* t:$* %d"
    return "\n".join([
        f"read_liberty -lib {' '.join(str(path) for path in libraries)}",
        f"read_slang --threads 1 --top {top} {' '.join(str(path) for path in files)}",
        f"hierarchy -top {top}",
        "chformal -remove",
        "delete t:$print",
        "memory",
        "async2sync",
        "dffunmap",
        "setundef -zero",
        f"tee -q -o {work}/{side}.inputs.txt select -list i:*",
        f"tee -q -o {work}/{side}.outputs.txt select -list o:*",
        f"tee -q -o {work}/{side}.boxes.txt select -list {boxes}",
        f"tee -q -o {work}/{side}.macros.txt select -list {' '.join(f't:{macro}' for macro in macros)}",
        f"expose -evert {boxes}",
        "delete =A:blackbox",
        f"rename {top} {side}",
        f"write_rtlil {work}/{side}.raw.il",
    ]) + "\n"


def register_name(cell):
    """Name of a register after the variable that its flop drives, so that it is the same on both sides."""
    if cell.startswith("$driver$"):
        return cell[len("$driver$"):]
    if cell.startswith("$memory\\"):
        return re.sub(r"\$\d+$", "", cell[len("$memory\\"):])
    return cell.lstrip("\\")


def cut_registers(raw, out, side):
    """Replace every flop by a pseudo input for its output (q) and pseudo outputs for its data and clock (d, c)."""
    lines = raw.read_text().splitlines()
    if f"module \\{side}" not in lines:
        fail(f"{raw} holds no module {side}")
    start = lines.index(f"module \\{side}")
    end = lines.index("end", start)
    numbers = [int(number) for line in lines[start:end] for number in re.findall(r" (?:input|output) (\d+) ", line)]
    port = max(numbers, default=0)
    registers = {}
    wires = []
    connections = []
    kept = []
    attributes = []
    index = start + 1
    while index < end:
        line = lines[index]
        index += 1
        if line.startswith("  attribute "):
            attributes.append(line)
            continue
        if not line.startswith("  cell $dff "):
            kept += attributes + [line]
            attributes = []
            continue

        # Read the flop, which leaves with its attributes
        attributes = []
        parameters = {}
        pins = {}
        while lines[index] != "  end":
            words = lines[index].split(maxsplit=2)
            if words[0] == "parameter":
                parameters[words[1]] = words[2]
            elif words[0] == "connect":
                pins[words[1]] = words[2]
            index += 1
        index += 1
        name = register_name(line.split()[2])
        if name in registers:
            fail(f"{side} has two registers named {name}")
        width = int(parameters["\\WIDTH"])
        registers[name] = (width, parameters["\\CLK_POLARITY"][-1])

        # Put ports in its place
        for suffix, direction, size, pin in (("q", "input", width, "\\Q"), ("d", "output", width, "\\D"),
                                             ("c", "output", 1, "\\CLK")):
            port += 1
            wire = f"\\{name}.{suffix}"
            wires.append(f"  wire width {size} {direction} {port} {wire}")
            connections.append(f"  connect {pins[pin]} {wire}" if suffix == "q" else f"  connect {wire} {pins[pin]}")

    out.write_text("\n".join(lines[:start + 1] + wires + kept + attributes + connections + lines[end:]) + "\n")
    return registers


def selected(path):
    if not path.is_file():
        fail(f"no list {path}")
    return {line.split("/", 1)[1] for line in path.read_text().split() if "/" in line}


def interface(path, module):
    """Ports and cell types of the cut module."""
    ports = {}
    cells = {}
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("module "):
            inside = words[1] == f"\\{module}"
        elif not inside:
            continue
        elif line.startswith("  wire ") and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            ports[words[-1].lstrip("\\")] = ("input" if "input" in words else "output", width)
        elif line.startswith("  cell "):
            cells[words[1]] = cells.get(words[1], 0) + 1
    return ports, cells


class Side:
    def __init__(self, work, side, registers):
        self.name = side
        self.registers = registers
        self.top_inputs = selected(work / f"{side}.inputs.txt")
        self.top_outputs = selected(work / f"{side}.outputs.txt")
        self.boxes = selected(work / f"{side}.boxes.txt")
        self.macros = selected(work / f"{side}.macros.txt")
        self.ports, cells = interface(work / f"{side}.il", side)
        self.left = {kind: count for kind, count in cells.items() if not kind.startswith("$") or SEQUENTIAL.search(kind)}

        # Sort the cut ports into top ports, registers and pins of kit cells and macros
        self.pins = {}
        self.other = []
        register_ports = {f"{name}.{suffix}" for name in registers for suffix in ("q", "d", "c")}
        for port, (direction, width) in self.ports.items():
            if port in self.top_inputs or port in self.top_outputs or port in register_ports:
                continue
            box, _, pin = port.rpartition(".")
            if box in self.boxes:
                self.pins[port] = (box, pin, direction, width)
            else:
                self.other.append(port)


def compare_sides(gold, gate):
    # Check that each side is plain logic between its ports
    for side in (gold, gate):
        if side.left:
            fail(f"{side.name} keeps cells that the cut did not open: {side.left}")
        if side.other:
            fail(f"{side.name} has ports that are neither ports, registers nor cell pins: {listed(side.other)}")
    print(f"lp proof: {len(gold.registers)} registers in release 1.3, {len(gate.registers)} in rid_lp")

    # Pair the registers by name
    only_gold = set(gold.registers) - set(gate.registers)
    only_gate = set(gate.registers) - set(gold.registers)
    if only_gold:
        fail(f"{len(only_gold)} registers of release 1.3 have no partner in rid_lp: {listed(only_gold)}")
    if only_gate:
        fail(f"{len(only_gate)} registers of rid_lp have no partner in release 1.3: {listed(only_gate)}")
    unlike = [name for name in gold.registers if gold.registers[name] != gate.registers[name]]
    if unlike:
        fail(f"registers of another width or clock edge: {listed(unlike)}")

    # Compare the ports, and every cell but the SRAM clock gates
    for kind, gold_names, gate_names in (("input", gold.top_inputs, gate.top_inputs),
                                         ("output", gold.top_outputs, gate.top_outputs)):
        if gold_names != gate_names:
            fail(f"{kind} ports differ: {listed(gold_names ^ gate_names)}")
    if gold.macros != gate.macros or not gold.macros:
        fail(f"macros differ: {listed(gold.macros ^ gate.macros) or 'none found'}")
    gates = {f"{macro.rpartition('.')[0]}.{SRAM_GATE}" for macro in gate.macros}
    missing = gates - gate.boxes
    if missing:
        fail(f"SRAMs without a clock gate in rid_lp: {listed(missing)}")
    if gold.boxes != gate.boxes - gates:
        fail(f"kit cells or macros differ: {listed(gold.boxes ^ (gate.boxes - gates))}")
    return sorted(gates)


def miter_script(work, gates):
    """Write both sides, and two views of rid_lp for its SRAM gates, as logic for the equivalence check."""
    lines = [f"read_rtlil {work}/gold.il", f"read_rtlil {work}/gate.il",
             "copy gate gate_pins", "copy gate macro_pins"]

    # Set the macro clock pins aside, and pair each SRAM gate's clock with release 1.3's macro clock
    # The new names hold a colon, which no name of the RTL can, so that they clash with none.
    for gate in gates:
        wrapper = gate[:-len(SRAM_GATE) - 1]
        macro = f"{wrapper}.{SRAM_MACRO}"
        lines += ["cd gold", f"rename {macro}.{MACRO_CLOCK} {wrapper}:macro_clock", "cd ..",
                  "cd gate", f"delete -output w:{macro}.{MACRO_CLOCK}", f"delete -input w:{gate}.GCLK",
                  f"delete -output w:{gate}.ENA w:{gate}.SE", f"rename {gate}.CLK {wrapper}:macro_clock", "cd .."]

    # Face each gate's pins with what they must equal: the chip enable, scan_en, and the clock of its macro
    lines += ["cd gate_pins", "delete -output o:*", "cd ..", "cd macro_pins", "delete -output o:*", "cd .."]
    for gate in gates:
        wrapper = gate[:-len(SRAM_GATE) - 1]
        macro = f"{wrapper}.{SRAM_MACRO}"
        lines += ["cd gate_pins",
                  f"rename -output {gate}.ENA {wrapper}:enable",
                  f"rename -output {gate}.SE {wrapper}:test_enable",
                  f"rename -output {macro}.{MACRO_CLOCK} {wrapper}:clock",
                  "cd ..", "cd macro_pins",
                  f"rename -output {macro}.{MACRO_ENABLE} {wrapper}:enable",
                  f"add -output {wrapper}:test_enable 1",
                  f"connect -set {wrapper}:test_enable {TEST_ENABLE}",
                  f"add -output {wrapper}:clock 1",
                  f"connect -set {wrapper}:clock {gate}.GCLK",
                  "cd .."]

    # Map to gates and write each module alone
    lines += ["opt_clean", "techmap", "opt_clean", "setundef -zero -undriven", "design -save all"]
    modules = ["gold", "gate", "gate_pins", "macro_pins"]
    for module in modules:
        others = " ".join(name for name in modules if name != module)
        lines += ["design -load all", f"delete {others}", f"write_blif {work}/{module}.blif"]
    return "\n".join(lines) + "\n"


def describe(bit):
    name = re.sub(r"\[\d+\]$", "", bit)
    if ":" in name:
        wrapper, _, what = name.partition(":")
        return f"the {what.replace('_', ' ')} of the SRAM gate of {wrapper} differs"
    stem, _, suffix = name.rpartition(".")
    if suffix == "d":
        return f"register {stem} differs in its next state (bit {bit})"
    if suffix == "c":
        return f"register {stem} differs in its clock"
    if "." in name:
        return f"cell pin {bit} differs"
    return f"output {bit} differs"


def blif_interface(path):
    ports = {}
    for line in path.read_text().splitlines():
        if line.startswith((".inputs ", ".outputs ")):
            ports[line.split()[0]] = set(line.split()[1:])
        elif line.startswith(".names"):
            break
    return ports


def check(work, first, second, what, timeout):
    # Check that both sides show the same inputs and outputs
    ports = [blif_interface(work / f"{name}.blif") for name in (first, second)]
    for kind in (".inputs", ".outputs"):
        if ports[0].get(kind) != ports[1].get(kind):
            fail(f"{what}: {first} and {second} differ in {kind[1:]}: "
                 f"{listed(ports[0].get(kind, set()) ^ ports[1].get(kind, set()))}")
    print(f"lp proof: {what}: {len(ports[0]['.outputs'])} output bits of {first} and {second} compared")

    log = work / f"{first}_{second}.log"
    seconds = run(["yosys-abc", "-c", f"cec -T {timeout} -C 100000 {work}/{first}.blif {work}/{second}.blif"],
                  log, timeout + 60)
    text = log.read_text()
    if "Networks are equivalent" in text:
        print(f"lp proof: {what} equal ({seconds:.1f} s)")
        return
    failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(\S+)", text)
    if "NOT EQUIVALENT" in text and failed:
        fail(f"{what}: {describe(failed.group(1))}, see {log}")
    fail(f"{what}: the check gave no answer, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="design file of release 1.3's patched RTL")
    parser.add_argument("--design", type=Path, required=True, help="design file of rid_lp's RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each step")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.absolute()

    # Elaborate both sides and cut them at their registers, kit cells and macros
    sides = {}
    for side, path in (("gold", args.reference), ("gate", args.design)):
        top, files, macros = read_design(path)
        script = work / f"{side}.ys"
        script.write_text(cut_script(work, side, top, files, liberty_files(macros), macros))
        seconds = run(["yosys", "-s", str(script)], work / f"{side}.log", args.timeout)
        registers = cut_registers(work / f"{side}.raw.il", work / f"{side}.il", side)
        sides[side] = Side(work, side, registers)
        print(f"lp proof: {top} read from {path} and cut in {seconds:.1f} s")
    gold, gate = sides["gold"], sides["gate"]

    # Pair the registers, ports and cells
    gates = compare_sides(gold, gate)
    macro_pins = [(port, width) for port, (box, pin, direction, width) in gold.pins.items()
                  if box in gold.macros and direction == "output" and pin != MACRO_CLOCK]
    cell_pins = [port for port, (box, pin, direction, width) in gold.pins.items()
                 if box not in gold.macros and direction == "output"]
    flops = sum(width for width, _ in gold.registers.values())
    output_bits = sum(gold.ports[name][1] for name in gold.top_outputs)
    print(f"lp proof: {len(gold.registers)} registers ({flops} flops) paired by name")
    print(f"lp proof: {len(gold.top_outputs)} output ports ({output_bits} bits) compared")
    print(f"lp proof: {len(macro_pins)} input pins of {len(gold.macros)} macros "
          f"({sum(width for _, width in macro_pins)} bits) compared, their clock pins aside")
    print(f"lp proof: {len(cell_pins)} input pins of {len(gold.boxes) - len(gold.macros)} kit cells compared")
    print(f"lp proof: {len(gates)} SRAM clock gates in rid_lp")

    # Prove both sides equal, and each SRAM gate's pins
    script = work / "miter.ys"
    script.write_text(miter_script(work, gates))
    seconds = run(["yosys", "-s", str(script)], work / "miter.log", args.timeout)
    print(f"lp proof: logic written in {seconds:.1f} s")
    check(work, "gold", "gate", "registers, outputs and macro pins", args.timeout)
    check(work, "gate_pins", "macro_pins", "SRAM gate enables, test enables and clocks", args.timeout)
    print("LP PROOF PASS")


if __name__ == "__main__":
    main()
