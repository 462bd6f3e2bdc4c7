#!/usr/bin/env python3
# Power table of a signed-off level

import argparse
import csv
import hashlib
import json
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("u_ao", "u_ao/"),
    ("u_iso", "u_iso/"),
    ("u_rim.u_ingest", "u_rim/u_ingest/"),
    ("u_rim.u_seqgen", "u_rim/u_seqgen/"),
    ("u_rim.u_corr", "u_rim/u_corr/"),
    ("u_rim.u_qf", "u_rim/u_qf/"),
    ("u_rim.u_det", "u_rim/u_det/"),
    ("rest", ""),
]

CLASSES = [
    ("sram", "SRAM abstracts"),
    ("sram_estimate", "SRAM estimates"),
    ("flops", "flops"),
    ("clock_gates", "clock gates"),
    ("clock_cells", "clock buffers and inverters"),
    ("other", "other logic"),
]

SHORT = {"sram": "SRAM", "sram_estimate": "SRAM est", "flops": "flops", "clock_gates": "ICG",
         "clock_cells": "clock buf", "other": "other"}

FLOP_OUTPUTS = ("Q", "QN")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.5


def say(message):
    print(f"power_table: {message}", flush=True)


def fail(message):
    print(f"power_table: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Sign-off output

def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append({"instance": fields[0].replace("\\", ""), "cell": fields[1],
                         "internal": watts[0], "switching": watts[1], "leakage": watts[2], "total": watts[3]})
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif fields and fields[0] == "CLOCK":
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not finished:
        fail(f"{path} has no closing line, so its groups may be cut short")
    return groups


def read_macro_cells(folder):
    cells = set()
    paths = sorted(folder.glob("macro*.lib"))
    if not paths:
        fail(f"no macro*.lib in {folder}")
    for path in paths:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text(), flags=re.M))
    return cells


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_pin_activity(path):
    """Toggle density and duty of every pin, by instance and pin, with '.' for each divider."""
    pins = defaultdict(dict)
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                instance, _, pin = name.rpartition(".")
                try:
                    pins[instance][pin] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            elif line.startswith("foreach "):
                break
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not pins:
        fail(f"{path} gives no activity")
    return pins


def read_bench_log(path):
    captures = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^\[(\d+) ps\] window (\d+) captured", line)
            if match:
                captures[int(match.group(2))] = int(match.group(1))
    return captures


def read_libraries(power_script):
    text = need(power_script).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, flags=re.M)
    if not match:
        fail(f"{power_script} names no Liberty files")
    return shlex.split(match.group(1))


# Classes and units

def unit_of(name):
    for label, prefix in UNITS:
        if name.startswith(prefix):
            return label
    return "rest"


def classify(rows, groups, macro_cells):
    for row in rows:
        if row["cell"] in macro_cells:
            row["class"] = "sram"
        elif row["instance"] in groups["sequential"]:
            row["class"] = "flops"
        elif row["cell"].startswith("ICG"):
            row["class"] = "clock_gates"
        elif row["instance"] in groups["clock"]:
            row["class"] = "clock_cells"
        else:
            row["class"] = "other"
        row["unit"] = unit_of(row["instance"])


def estimates(rows, macro_mw):
    found = []
    for row in rows:
        if row["class"] == "sram":
            if row["cell"] not in macro_mw:
                fail(f"the limits give no estimate for {row['cell']} ({row['instance']})")
            found.append({"instance": row["instance"], "cell": row["cell"], "class": "sram_estimate",
                          "unit": row["unit"], "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                          "total": macro_mw[row["cell"]] * 1e-3})
    return found


def add_up(rows, key):
    table = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    for row in rows:
        entry = table[key(row)]
        entry["count"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            entry[part] += row[part] * 1e3
    return table


def idle_flops(rows, pins):
    banks = defaultdict(lambda: {"flops": 0, "idle": 0, "idle_mw": 0.0, "flops_mw": 0.0})
    idle = 0
    idle_mw = 0.0
    for row in rows:
        if row["class"] != "flops":
            continue
        outputs = [activity for pin, activity in pins.get(row["instance"].replace("/", "."), {}).items()
                   if pin in FLOP_OUTPUTS]
        if not outputs:
            fail(f"sign-off's activity gives no output of the flop {row['instance']}")
        name = re.sub(r"\$_.*$", "", row["instance"])
        name = re.sub(r"(\[\d+\])+", "", name)
        name = re.sub(r"_reg$", "", name)
        unit = row["unit"]
        prefix = dict(UNITS)[unit]
        bank = banks[(unit, name[len(prefix):].replace("/", "."))]
        bank["flops"] += 1
        bank["flops_mw"] += row["total"] * 1e3
        if all(density == 0.0 for density, _ in outputs):
            bank["idle"] += 1
            bank["idle_mw"] += row["total"] * 1e3
            idle += 1
            idle_mw += row["total"] * 1e3
    return idle, idle_mw, banks


# Whole window: simulation, activity and power

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def simulate(args, work, name, from_ps, to_ps, netlist):
    """Run the sustained test on the final netlist and keep the activity from FROM to TO, or reuse a run of the same."""
    saif = work / f"{name}.saif"
    key_path = work / f"{name}.key"
    sources = args.sources.resolve()
    models = sorted(Path(args.cell_models).glob("asap7sc7p5t_*.v")) + [Path(args.cell_models) / "empty.v"]
    srams = sorted((sources / "tb/models").glob("fakeram_*.sv"))
    bench = sources / "tb/rid_tb.sv"
    if len(models) < 6 or not all(path.is_file() for path in models):
        fail(f"the kit's cell models are missing in {args.cell_models}")
    if len(srams) < 2:
        fail(f"the SRAM models are missing in {sources / 'tb/models'}")
    need(bench)
    files = [netlist, *srams, *models, bench]
    key = {"from_ps": from_ps, "to_ps": to_ps, "top": args.top, "period_ns": args.period_ns,
           "files": {str(path): file_digest(path) for path in files}}
    if saif.is_file() and key_path.is_file() and json.loads(key_path.read_text()) == key:
        say(f"{name}: reusing {saif}, whose run had the same inputs and interval")
        return saif

    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = work / f"{name}.log"
    command = [*shlex.split(args.simulate), "rid_tb", str(file_list), str(saif), str(from_ps), str(to_ps),
               "-D", f"RID_TOP={args.top}", "+test=sustained", f"+period_ns={args.period_ns}"]
    say(f"{name}: simulating the sustained test on the final netlist, counting from {from_ps} to {to_ps} ps")
    say(f"{name}: {' '.join(command)} (log {log})")
    key_path.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=args.root, stdout=handle, stderr=subprocess.STDOUT)
    errors = [line for line in log.read_text().splitlines() if "ERROR" in line]
    if result.returncode != 0 or errors or not saif.is_file():
        fail(f"{name}: the simulation failed (exit {result.returncode}, {len(errors)} errors), see {log}")
    key_path.write_text(json.dumps(key, indent=1))
    return saif


SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def saif_activity(saif, scope, tcl):
    """Write the nets of SCOPE as a Tcl array of toggle density (per second) and duty."""
    duration = None
    path = []
    nets = 0
    unknown_ps = 0
    lines = []
    in_net = False
    with open(saif) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):-1])
            elif line.startswith("(INSTANCE "):
                path.append(re.sub(r"\\(.)", r"\1", line[len("(INSTANCE "):]))
            elif line == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
            elif line == "(NET":
                in_net = True
            elif line.startswith("(") and SAIF_NET.match(line):
                if path != scope:
                    continue
                match = SAIF_NET.match(line)
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if re.search(r"[{}\\\s]", name):
                    fail(f"{saif}:{number}: net name {name!r} can't be written to Tcl")
                low, high, unknown, toggles = (int(match.group(index)) for index in range(2, 6))
                density = toggles / (duration * 1e-12)
                duty = high / duration
                unknown_ps += unknown
                lines.append(f"set {{power_activity({name})}} {{{density:.6g} {duty:.6g}}}\n")
                nets += 1
            elif line.startswith("(TIMESCALE"):
                if line != "(TIMESCALE 1 ps)":
                    fail(f"{saif}:{number}: the time unit is not 1 ps ({line})")
            elif re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b", line):
                continue
            else:
                fail(f"{saif}:{number}: unparsed line {line!r}")
    if not duration or nets == 0:
        fail(f"{saif} holds no net of {'/'.join(scope)} over a non-empty interval")
    tcl.write_text("".join(lines) + APPLY_ACTIVITY)
    return nets, duration, unknown_ps / (nets * duration)


APPLY_ACTIVITY = """
set power_pins 0
set power_missed 0
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
    incr power_pins
    set name [string map {\\\\ {}} [get_full_name $net]]
    if {[info exists power_activity($name)]} {
        sta::set_power_pin_activity $pin {*}$power_activity($name)
    } else {
        incr power_missed
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists power_activity($name)] && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}$power_activity($name)
    }
}
puts "ACTIVITY $power_pins pins, $power_missed without activity"
"""


POWER_SCRIPT = """set libraries {libraries}
foreach library $libraries {{ read_liberty $library }}
read_db {odb}
sta::set_path_divider {divider}
read_spef {spef}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {ports}

# Set the activity
# Sign-off's own activity file keeps its figures in the namespace ::so, which must exist before it is read.
namespace eval ::so {{}}
source {activity}

# Write each instance's power
set table [open {table}.new w]
puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
foreach instance [sta::network_leaf_instances] {{
    set cell [get_property $instance ref_name]
    puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $instance]] $cell {{*}}[sta::instance_power $instance [sta::cmd_scene]]] \\t]
}}
close $table
file rename -force {table}.new {table}
puts "POWER WRITTEN"
"""


def instance_power(args, work, name, activity):
    """Per-instance power of the signed-off layout with the given activity script."""
    table = work / f"{name}.tsv"
    signoff = args.signoff.resolve()
    divider = "/"
    spef = need(signoff / "parasitics/TT.spef")
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    script = work / f"{name}.tcl"
    script.write_text(POWER_SCRIPT.format(
        libraries="{" + " ".join(read_libraries(signoff / "power/power.tcl")) + "}",
        odb=need(signoff / "layout/final.odb"), spef=spef, divider=divider,
        ports=need(signoff / "power/ports.sdc"), activity=activity, table=table))
    log = work / f"{name}.power.log"
    command = [*shlex.split(args.openroad), "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
    say(f"{name}: {' '.join(command)} (log {log})")
    table.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "POWER WRITTEN" not in text or not table.is_file():
        fail(f"{name}: the power run failed (exit {result.returncode}), see {log}")
    for line in text.splitlines():
        if line.startswith("ACTIVITY "):
            say(f"{name}: {line[len('ACTIVITY '):]}")
            pins, missed = (int(value) for value in re.findall(r"\d+", line)[:2])
            if missed > 0.05 * pins:
                fail(f"{name}: {missed} of {pins} pins have no activity")
    return table


# Output

def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def class_table(lines, title, table, total_label, scale=1.0, unit="mW", digits=3):
    lines.append(title)
    lines.append(f"  {'class':<30}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total ' + unit:>12}")
    every = {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for key, label in CLASSES:
        entry = table.get(key, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
        lines.append(f"  {label:<30}{entry['count']:>8,}" + "".join(
            f"{fmt(entry[part] * scale, digits):>11}" for part in ("internal", "switching", "leakage"))
            + f"{fmt(entry['total'] * scale, digits):>12}")
        for part in every:
            every[part] += entry[part]
    lines.append(f"  {total_label:<30}{every['count']:>8,}" + "".join(
        f"{fmt(every[part] * scale, digits):>11}" for part in ("internal", "switching", "leakage"))
        + f"{fmt(every['total'] * scale, digits):>12}")
    return every


def unit_table(lines, title, rows, scale=1.0, digits=3):
    table = add_up(rows, lambda row: (row["unit"], row["class"]))
    lines.append(title)
    lines.append(f"  {'unit':<16}" + "".join(f"{SHORT[key]:>11}" for key, _ in CLASSES) + f"{'leakage':>11}{'total':>11}")
    result = {}
    for label, _ in UNITS:
        values = {key: table.get((label, key), {}).get("total", 0.0) * scale for key, _ in CLASSES}
        leakage = sum(table.get((label, key), {}).get("leakage", 0.0) for key, _ in CLASSES) * scale
        result[label] = {**values, "leakage": leakage, "total": sum(values.values())}
        lines.append(f"  {label:<16}" + "".join(f"{fmt(values[key], digits):>11}" for key, _ in CLASSES)
                     + f"{fmt(leakage, digits):>11}{fmt(sum(values.values()), digits):>11}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Power by class and unit at the peak interval, idle flops, and "
                                                 "the energy of one whole window of the sustained run.")
    parser.add_argument("--signoff", type=Path, required=True, help="a whole sign-off output folder")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits, with power.macro_mw")
    parser.add_argument("--json", type=Path, help="also write the figures to this file")
    parser.add_argument("--window", action="store_true", help="simulate one whole window and give its energy")
    parser.add_argument("--check-peak", action="store_true",
                        help="also time the peak interval with sign-off's activity and with the simulated one")
    parser.add_argument("--work", type=Path, help="folder for the window's simulation and power runs")
    parser.add_argument("--sources", type=Path, help="the level's source copy, with tb/")
    parser.add_argument("--root", type=Path, default=Path("."), help="the project's root, with tests/cases")
    parser.add_argument("--top", default="rid", help="the top module of the level")
    parser.add_argument("--simulate", help="simulation command: TOP FILES.f SAIF FROM_PS TO_PS ARGS")
    parser.add_argument("--openroad", default="openroad", help="the timer that gives the power")
    parser.add_argument("--cell-models", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell")
    parser.add_argument("--capture", type=int, default=2, help="the window whose capture starts the whole window")
    args = parser.parse_args()

    signoff = args.signoff.resolve()
    say(f"reading {signoff}")
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report.get("figures", {})
    for figure in ("power_mw", "period_clk_core_ns", "bench_window_cycles", "workload_ns"):
        if figure not in figures:
            fail(f"{signoff / 'report.json'} has no figure {figure}")
    limits = tomllib.loads(need(args.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} has no power.macro_mw")
    args.period_ns = figures["period_clk_core_ns"]

    say("reading the instances' power at the peak interval")
    rows = read_instances(signoff / "power/instances.tsv")
    say("reading the clock and register groups")
    groups = read_groups(signoff / "power/clocks.log")
    macro_cells = read_macro_cells(signoff / "power")
    classify(rows, groups, macro_cells)
    extra = estimates(rows, macro_mw)
    peak = add_up(rows + extra, lambda row: row["class"])

    lines = [f"Power of {report.get('name', '?')} (sign-off {report.get('verdict', '?')}, {signoff})", ""]
    every = class_table(lines, f"Peak interval ({fmt(figures['workload_ns'], 2)} ns), mW", peak, "total")
    difference = every["total"] - figures["power_mw"]
    percent = 100.0 * difference / figures["power_mw"]
    lines.append(f"  sign-off's power_mw {fmt(figures['power_mw'])}, difference {difference:+.4f} mW ({percent:+.4f}%)")
    own = {"sequential_power_mw": peak["flops"]["total"],
           "clock_power_mw": peak["clock_gates"]["total"] + peak["clock_cells"]["total"],
           "combinational_power_mw": peak["other"]["total"],
           "macro_power_mw": peak["sram"]["total"] + peak["sram_estimate"]["total"],
           "leakage_power_mw": every["leakage"]}
    lines.append("  " + ", ".join(f"{name} {fmt(figures.get(name, float('nan')))} here {fmt(value)}"
                                  for name, value in own.items()))
    lines.append("")
    units = unit_table(lines, "Peak interval by unit, mW", rows + extra)
    lines.append("")
    if abs(percent) > TOLERANCE_PCT:
        print("\n".join(lines))
        fail(f"the classes add up to {every['total']:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW")

    say("reading sign-off's activity of each pin")
    pins = read_pin_activity(signoff / "activity/activity.tcl")
    idle, idle_mw, banks = idle_flops(rows, pins)
    flops = peak["flops"]["count"]
    lines.append(f"Flops whose output never changes in the peak interval: {idle:,} of {flops:,} "
                 f"({100.0 * idle / flops:.0f}%), {fmt(idle_mw)} mW")
    lines.append(f"  {'unit':<16}{'register':<36}{'idle':>7}{'of':>7}{'idle mW':>10}")
    for label, _ in UNITS:
        listed = sorted(((name, bank) for (unit, name), bank in banks.items() if unit == label and bank["idle"]),
                        key=lambda item: -item[1]["idle_mw"])
        small = [item for item in listed if item[1]["idle"] < 8]
        for name, bank in listed:
            if bank["idle"] >= 8:
                lines.append(f"  {label:<16}{name:<36}{bank['idle']:>7,}{bank['flops']:>7,}{fmt(bank['idle_mw'], 4):>10}")
        if small:
            count = sum(bank["idle"] for _, bank in small)
            power = sum(bank["idle_mw"] for _, bank in small)
            lines.append(f"  {label:<16}{f'{len(small)} more registers':<36}{count:>7,}{'':>7}{fmt(power, 4):>10}")
    lines.append("")

    result = {"level": report.get("name"), "signoff": str(signoff), "signoff_power_mw": figures["power_mw"],
              "peak_ns": figures["workload_ns"], "difference_mw": difference,
              "peak_mw": {key: peak[key] for key, _ in CLASSES}, "peak_total_mw": every["total"],
              "peak_leakage_mw": every["leakage"], "peak_units_mw": units,
              "idle_flops": idle, "flops": flops, "idle_flops_mw": idle_mw,
              "idle_banks": [{"unit": unit, "register": name, **bank}
                             for (unit, name), bank in sorted(banks.items()) if bank["idle"]]}

    if args.window or args.check_peak:
        if not (args.work and args.sources and args.simulate):
            fail("--window and --check-peak need --work, --sources and --simulate")
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist_source = need(signoff / "layout/final.v")
        netlist = work / "netlist.v"
        # Simulate every threshold voltage with the RVT models, which are the only behavioural models of the kit
        text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist_source.read_text())
        if not netlist.is_file() or netlist.read_text() != text:
            netlist.write_text(text)
        captures = read_bench_log(signoff / "activity/run.log")
        if args.capture not in captures or args.capture + 1 not in captures:
            fail(f"sign-off's bench log gives no capture of windows {args.capture} and {args.capture + 1}")
        cycles = int(figures["bench_window_cycles"])
        window_ps = round(cycles * args.period_ns * 1000)
        from_ps = captures[args.capture]
        to_ps = from_ps + window_ps
        say(f"window: {cycles} cycles of {args.period_ns} ns from the capture of window {args.capture} "
            f"at {from_ps} ps, {window_ps / 1000:.3f} ns; sign-off's bench captured the next at "
            f"{captures[args.capture + 1]} ps")
        saif = simulate(args, work, "window", from_ps, to_ps, netlist)
        nets, duration, unknown = saif_activity(saif, ["rid_tb", "dut"], work / "window_activity.tcl")
        say(f"window: {nets} nets over {duration} ps, unknown for {100.0 * unknown:.3f}% of net time")
        # The run stops at its last event before the window's end, so the count may end up to a cycle early
        if not 0 <= window_ps - duration < args.period_ns * 1000:
            fail(f"window: the activity covers {duration} ps, not {window_ps}")
        window_rows = read_instances(instance_power(args, work, "window", work / "window_activity.tcl"))
        classify(window_rows, groups, macro_cells)
        window_extra = estimates(window_rows, macro_mw)
        window = add_up(window_rows + window_extra, lambda row: row["class"])
        window_ns = window_ps / 1000.0
        scale = window_ns / 1000.0
        window_total = class_table(lines, f"Energy of one whole window ({cycles:,} cycles, {fmt(window_ns, 3)} ns), nJ",
                                   window, "total", scale=scale, unit="nJ", digits=1)
        lines.append(f"  mean power {fmt(window_total['total'])} mW; unknown for {100.0 * unknown:.3f}% of net time")
        lines.append("")
        window_units = unit_table(lines, "Energy of one whole window by unit, nJ", window_rows + window_extra,
                                  scale=scale, digits=1)
        lines.append("")
        result.update({"window_cycles": cycles, "window_ns": window_ns, "window_from_ps": from_ps,
                       "window_nj": {key: {part: value * scale if part != "count" else value
                                           for part, value in window[key].items()} for key, _ in CLASSES},
                       "window_total_nj": window_total["total"] * scale, "window_mean_mw": window_total["total"],
                       "window_units_nj": window_units, "window_unknown_fraction": unknown})

        if args.check_peak:
            say("peak check: sign-off's activity through the same power run")
            replayed = read_instances(instance_power(args, work, "peak_signoff", need(signoff / "activity/activity.tcl")))
            replayed_mw = sum(row["total"] for row in replayed) * 1e3
            logged = read_bench_log(work / "window.log")
            if args.capture not in logged:
                fail(f"the window's own run logged no capture of window {args.capture}")
            shift = logged[args.capture] - from_ps
            peak_from = round(figures["bench_peak_from_ns"] * 1000) + shift
            peak_to = round(figures["bench_peak_to_ns"] * 1000) + shift
            peak_saif = simulate(args, work, "peak", peak_from, peak_to, netlist)
            saif_activity(peak_saif, ["rid_tb", "dut"], work / "peak_activity.tcl")
            simulated = read_instances(instance_power(args, work, "peak_simulated", work / "peak_activity.tcl"))
            simulated_mw = sum(row["total"] for row in simulated) * 1e3
            signoff_mw = sum(row["total"] for row in rows) * 1e3
            lines.append("Peak interval without SRAM estimates, mW")
            lines.append(f"  sign-off's instances.tsv                     {fmt(signoff_mw)}")
            lines.append(f"  this power run, sign-off's activity          {fmt(replayed_mw)}")
            lines.append(f"  this power run, this simulation's activity   {fmt(simulated_mw)} "
                         f"(interval shifted {shift} ps to this run's capture of window {args.capture})")
            lines.append("")
            result.update({"check_signoff_mw": signoff_mw, "check_replayed_mw": replayed_mw,
                           "check_simulated_mw": simulated_mw, "check_shift_ps": shift})
            if abs(replayed_mw - signoff_mw) > TOLERANCE_PCT / 100.0 * signoff_mw:
                print("\n".join(lines))
                fail(f"the power run gives {replayed_mw:.3f} mW with sign-off's activity, sign-off {signoff_mw:.3f} mW")

    print("\n".join(lines), flush=True)
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"wrote {args.json}")


if __name__ == "__main__":
    main()
