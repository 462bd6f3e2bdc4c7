#!/usr/bin/env python3
"""Floorplan of rid and its derivatives, derived from the design's synthesized netlist"""

import argparse
import math
import re
import sys
from pathlib import Path

# Targets
UTILIZATION = 0.54
ASPECT = 1.4

# Kit grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN_SITES = 20
MARGIN_ROWS = 4
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048

# Expected growth from the synthesized netlist. The scan flop replaces the plain flop of the same
# drive, so its share is counted from the netlist. Repair and tree shares are fractions of the
# logic area, to be checked against the placed and routed runs.
SCAN_FLOP = "SDFHx1"
PLAIN_FLOP = "DFFHQNx1"
REPAIR_GROWTH = 0.05
TREE_GROWTH = 0.02
TAP_PITCH = 25.0
TAP_CELL = "TAPCELL"

# Regions
# The south strip is never lower than a bump pad, so that its first bump row stands whole on the
# always-on grid.
EAST_STRIP_WIDTH = 10.0
SOUTH_STRIP_MIN = 16.0
REGION_GAP_SITES = 20
REGION_GAP_ROWS = 4

# Macros
HALO = 2.0
# Stacked SRAMs stand apart, because the upper one's lowest pin on M4 lies 48 nm above its edge and the
# router cannot reach it beside the lower one's obstruction.
STACK_GAP = 1.0
SAMPLE_TOP_ROWS = 10
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2"
CHANNEL_DENSITY = 0.6
TRACK_SHARE = 0.5
VERTICAL_PITCHES = (0.036, 0.048)

# Bumps
BUMP_PITCH = 50.0
BUMP_PAD = 16.0


def read_lef(paths):
    """Return {macro: (width, height, class, {pin: direction}, first pin centre y)}."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, "", {}, None]
            elif name and words[0] == "SIZE":
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif name and words[0] == "CLASS" and not macros[name][2]:
                macros[name][2] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name][3][pin] = words[1]
            elif name and pin and words[0] == "RECT" and macros[name][4] is None and pin not in ("VDD", "VSS"):
                macros[name][4] = (float(words[2]) + float(words[4])) / 2
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {key: tuple(value) for key, value in macros.items()}


def read_netlist(path, masters, top):
    """Return a list of (instance path, master) for every leaf cell under the top module."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                          re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "logic", "parameter", "localparam"}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        cells = []
        for statement in body.split(";"):
            found = instance.match(statement)
            if found and found.group(1) not in keywords:
                cells.append((found.group(1), found.group(2).lstrip("\\").strip()))
        modules[match.group(1).lstrip("\\")] = cells
    if not modules:
        sys.exit(f"floorplan: no module in {path}")
    if top not in modules:
        sys.exit(f"floorplan: no module {top} in {path}")

    leaves = []

    def walk(module, prefix):
        for master, name in modules[module]:
            full = prefix + name
            if master in modules:
                walk(master, full + "/")
            elif master in masters:
                leaves.append((full, master))
            else:
                sys.exit(f"floorplan: {full} is a {master}, which no LEF defines")

    walk(top, "")
    return leaves


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def on_pin_tracks(masters, master, y, upward):
    """Move an SRAM to the nearest y, up or down, that puts its M4 pins on the M4 tracks."""
    offset = masters[master][4]
    steps = (y + offset - M4_TRACK_OFFSET) / M4_TRACK_PITCH
    steps = math.ceil(steps - 1e-6) if upward else math.floor(steps + 1e-6)
    return round(steps * M4_TRACK_PITCH + M4_TRACK_OFFSET - offset, 4)


def area(masters, name):
    width, height = masters[name][:2]
    return width * height


def kit_name(masters, stem):
    """Return the first kit cell whose name starts with stem (LVT first, as synthesis maps)."""
    for suffix in ("_L", "_R", "_SL"):
        for name in masters:
            if name.startswith(stem + "_ASAP7") and name.endswith(suffix):
                return name
    sys.exit(f"floorplan: no kit cell named {stem}")


def main():
    parser = argparse.ArgumentParser(description="Derive the outline, regions, macro places, pins and bumps.")
    parser.add_argument("--top", required=True, help="the design's top module, rid or rid16")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree-growth", type=float, default=TREE_GROWTH,
                        help="share of the logic area that the clock tree adds, where it differs from rid's")
    parser.add_argument("--east-bump-column", action="store_true",
                        help="align the bump grid so that its last column stands over the always-on east strip")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    leaves = read_netlist(args.netlist, masters, args.top)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Count the netlist
    say(f"Netlist {args.netlist}: {len(leaves)} leaf instances")
    switched = re.compile(r"^u_rim[/.]")
    cell_area = {"AO": 0.0, "RIM": 0.0}
    flops = {"AO": 0, "RIM": 0}
    cells = {"AO": 0, "RIM": 0}
    blocks = {}
    for name, master in leaves:
        width, height, kind = masters[master][:3]
        if kind == "BLOCK":
            blocks.setdefault(master, []).append(name)
            if not switched.match(name):
                sys.exit(f"floorplan: macro {name} lies outside u_rim")
            continue
        domain = "RIM" if switched.match(name) else "AO"
        cell_area[domain] += width * height
        cells[domain] += 1
        if re.match(r"(DFF|SDF)", master):
            flops[domain] += 1
    for domain in ("AO", "RIM"):
        say(f"  {domain:3s} {cells[domain]:7d} cells {flops[domain]:6d} flops {cell_area[domain]:10.1f} um2")
    macro_area = 0.0
    for master, names in sorted(blocks.items()):
        width, height = masters[master][:2]
        macro_area += len(names) * width * height
        say(f"  {len(names)} x {master} ({width} x {height} um), {len(names) * width * height:.1f} um2")

    # Grow to the expected placed area
    scan_delta = area(masters, kit_name(masters, SCAN_FLOP)) - area(masters, kit_name(masters, PLAIN_FLOP))
    grown = {}
    for domain in ("AO", "RIM"):
        scan = flops[domain] * scan_delta
        grown[domain] = (cell_area[domain] + scan) * (1 + REPAIR_GROWTH + args.tree_growth)
    say()
    say(f"Scan flops add {scan_delta:.4f} um2 each, repair {REPAIR_GROWTH:.0%} and the clock tree "
        f"{args.tree_growth:.1%} of the logic")
    say(f"  AO {grown['AO']:.1f} um2, RIM {grown['RIM']:.1f} um2 of cells expected after the tree")

    # Size the core, taps included
    tap_area = area(masters, kit_name(masters, TAP_CELL))
    needed = (grown["AO"] + grown["RIM"] + macro_area) / UTILIZATION
    for _ in range(3):
        height = math.sqrt(needed / ASPECT)
        taps = (height / ROW_HEIGHT) * (ASPECT * height / TAP_PITCH + 2) * tap_area
        needed = (grown["AO"] + grown["RIM"] + macro_area + taps) / UTILIZATION
    margin_x = MARGIN_SITES * SITE_WIDTH
    margin_y = MARGIN_ROWS * ROW_HEIGHT
    # Solve (1.4 H - 2 mx)(H - 2 my) = core area for the die height H.
    a = ASPECT
    b = -(2 * margin_x + 2 * ASPECT * margin_y)
    c = 4 * margin_x * margin_y - needed
    die_height_exact = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap_up(die_height_exact - 2 * margin_y, 2 * ROW_HEIGHT)
    core_width = snap_up(ASPECT * (core_height + 2 * margin_y) - 2 * margin_x, SITE_WIDTH)
    die_width = round(core_width + 2 * margin_x, 4)
    die_height = round(core_height + 2 * margin_y, 4)
    core = (margin_x, margin_y, round(margin_x + core_width, 4), round(margin_y + core_height, 4))
    say()
    say(f"Core area at {UTILIZATION:.0%}: ({grown['AO'] + grown['RIM']:.1f} cells + {macro_area:.1f} SRAM "
        f"+ {taps:.1f} taps) / {UTILIZATION} = {needed:.1f} um2")
    say(f"Die {die_width} x {die_height} um (ratio {die_width / die_height:.3f}), core {core_width} x {core_height} um,"
        f" margins {margin_x} and {margin_y} um")

    # Always-on L and switched rectangle
    gap_x = REGION_GAP_SITES * SITE_WIDTH
    gap_y = REGION_GAP_ROWS * ROW_HEIGHT
    east_width = snap_up(EAST_STRIP_WIDTH, SITE_WIDTH)
    ao_room = grown["AO"] / UTILIZATION
    south_needed = (ao_room - east_width * core_height) / (core_width - east_width)
    south_height = snap_up(max(SOUTH_STRIP_MIN, south_needed), 2 * ROW_HEIGHT)
    south_top = round(core[1] + south_height, 4)
    east_left = round(core[2] - east_width, 4)
    rim = (core[0], round(south_top + gap_y, 4), round(east_left - gap_x, 4), core[3])
    ao_area = core_width * south_height + east_width * (core_height - south_height)
    rim_area = (rim[2] - rim[0]) * (rim[3] - rim[1])
    say()
    say(f"Always-on L: south strip {south_height} um high (area needs {south_needed:.1f}), "
        f"east strip {east_width} um wide, {ao_area:.0f} um2 at {grown['AO'] / ao_area:.1%}")
    say(f"Switched rectangle {rim}: {rim_area:.0f} um2 at {(grown['RIM'] + macro_area) / rim_area:.1%} "
        f"with the SRAMs")
    say(f"No rows within {gap_x} um and {gap_y} um of the boundary, so no cell of one rail abuts the other")

    # Channels from the SRAM pins
    hold_area = area(masters, kit_name(masters, HOLD_BUFFER))
    tracks_per_um = sum(1 / pitch for pitch in VERTICAL_PITCHES)

    def channel(master, facing):
        width, height, _, pins = masters[master][:4]
        inputs = sum(1 for pin, direction in pins.items() if direction == "INPUT" and pin != "clk")
        signal_pins = sum(1 for pin in pins if pin not in ("VDD", "VSS"))
        hold = facing * inputs * HOLD_BUFFERS_PER_INPUT * hold_area / (height * CHANNEL_DENSITY)
        route = facing * signal_pins / 2 / (TRACK_SHARE * tracks_per_um)
        width_needed = max(2 * HALO + hold, route)
        say(f"  {master}: {facing} x {signal_pins} pins, hold room {hold:.1f} um, "
            f"half the nets leave on M3/M5 in {route:.1f} um, channel {snap_up(width_needed, SITE_WIDTH)} um")
        return snap_up(width_needed, SITE_WIDTH)

    say()
    say("Channels")
    sample = "fakeram_256x128"
    cusum = "fakeram_256x64"
    if len(blocks.get(sample, [])) != 4 or len(blocks.get(cusum, [])) != 4:
        sys.exit(f"floorplan: expected four of each SRAM, found {[(m, len(n)) for m, n in blocks.items()]}")
    sample_channel = channel(sample, 2)
    cusum_channel = channel(cusum, 2)
    sample_w, sample_h = masters[sample][:2]
    cusum_w, cusum_h = masters[cusum][:2]

    # CUSUM block, pins west, flush with the east and south edges of the switched region
    slots = []
    east_x = snap(rim[2] - cusum_w - SITE_WIDTH / 2, SITE_WIDTH)
    west_x = snap(east_x - cusum_channel - cusum_w - SITE_WIDTH / 2, SITE_WIDTH)
    bottom = on_pin_tracks(masters, cusum, rim[1], True)
    upper = bottom + cusum_h + STACK_GAP
    for index, (x, y) in enumerate([(west_x, bottom), (west_x, upper), (east_x, bottom), (east_x, upper)]):
        slots.append((cusum, index, round(x, 4), on_pin_tracks(masters, cusum, y, True), "R0"))

    # Sample row, flush with the north edge, west of the CUSUM block's pin channel
    # That channel also carries the detector's nets to the north-east corner, so it gets the
    # width of a sample channel.
    row_width = 4 * sample_w + 2 * sample_channel
    row_east = round(west_x - sample_channel, 4)
    row_west = snap(row_east - row_width, SITE_WIDTH)
    sample_y = on_pin_tracks(masters, sample, core[3] - SAMPLE_TOP_ROWS * ROW_HEIGHT - sample_h, False)
    x = row_west
    for index, orient in enumerate(["MY", "R0", "MY", "R0"]):
        slots.append((sample, index, round(x, 4), sample_y, orient))
        x += sample_w + (sample_channel if index in (0, 2) else 0)
    say()
    say(f"Sample row x {row_west:.1f} to {row_east:.1f}, y {sample_y:.1f} to {core[3]}; "
        f"CUSUM block x {west_x:.1f} to {rim[2]:.1f}, y {rim[1]:.1f} to {rim[1] + 2 * cusum_h + STACK_GAP:.1f}")
    if row_west < rim[0] + 20:
        sys.exit("floorplan: the sample row leaves no room for the correlator array in the west")
    if rim[1] + 2 * cusum_h + STACK_GAP > core[3]:
        sys.exit("floorplan: the CUSUM block does not fit the switched region")

    # Pin sides, in microns along the edge
    pins = [
        ("bottom", 0.0, 8.0, "clk_core rst_core_n"),
        ("bottom", 10.0, east_left - 2.0,
         "hclk hresetn ahb_* pwr_req pwr_ack test_mode scan_en scan_in* scan_out*"),
        ("top", row_west, row_east, "smp_valid smp_data* smp_strobe"),
        ("top", east_left, core[2], "smp_ready"),
        ("right", south_top, south_top + 30.0, "rpt_valid rpt_data* rpt_ready"),
    ]

    # Bump sites, first row in the south strip
    # The grid is centred on the die, unless the east strip asks for a column of its own: its VDD_AO then
    # comes from sites over the strip, and not only over the south strip's M9. The last column then stands
    # on the strip's centre, or as near it as keeps the pad on the die, which covers every strap of the strip.
    # VSS takes alternate sites counted from that column, so the strip's south site and every second one above
    # it feed VDD_AO, whatever the number of columns.
    columns = int((die_width - BUMP_PAD) // BUMP_PITCH) + 1
    first_x = die_width / 2 - BUMP_PITCH * (columns - 1) / 2
    if args.east_bump_column:
        last_x = min((east_left + core[2]) / 2, die_width - BUMP_PAD / 2)
        first_x = last_x - BUMP_PITCH * (columns - 1)
        if first_x < BUMP_PAD / 2:
            columns -= 1
            first_x += BUMP_PITCH
        if not east_left - BUMP_PAD / 2 < last_x:
            sys.exit("floorplan: the east column of bumps misses the east strip")
    first_y = core[1] + south_height / 2
    bumps = []
    row = 0
    while first_y + row * BUMP_PITCH + BUMP_PAD / 2 <= die_height:
        y = first_y + row * BUMP_PITCH
        for column in range(columns):
            x = first_x + column * BUMP_PITCH
            in_ao = y <= south_top or x >= east_left or (args.east_bump_column and column == columns - 1)
            parity = row + (columns - 1 - column if args.east_bump_column else column)
            net = "VSS" if parity % 2 else ("VDD_AO" if in_ao else "VDD_RIM")
            bumps.append((net, round(x, 3), round(y, 3)))
        row += 1
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD_AO", "VDD_RIM", "VSS")}
    say()
    say(f"Bumps on a {BUMP_PITCH:.0f} um grid from ({first_x:.1f}, {first_y:.1f}): "
        + ", ".join(f"{count} {net}" for net, count in counts.items()))
    east_sites = [bump for bump in bumps if bump[0] == "VDD_AO" and bump[1] >= east_left - BUMP_PAD / 2
                  and bump[2] > south_top]
    say(f"  {len(east_sites)} VDD_AO sites over the east strip"
        + (": " + ", ".join(f"({x:.1f}, {y:.1f})" for _, x, y in east_sites) if east_sites else ""))
    if counts["VDD_AO"] < 1:
        sys.exit("floorplan: no bump site falls on the always-on region")

    # Write the Tcl for the hooks
    tcl = [
        f"# Floorplan of {args.top}, derived by flow/floorplan.py from {Path(args.netlist).name}",
        f"set ::rid_die {{0 0 {die_width} {die_height}}}",
        f"set ::rid_core {{{' '.join(str(v) for v in core)}}}",
        f"set ::rid_rim {{{' '.join(str(v) for v in rim)}}}",
        f"set ::rid_ao {{{{{core[0]} {core[1]} {core[2]} {south_top}}} {{{east_left} {south_top} {core[2]} {core[3]}}}}}",
        f"set ::rid_halo {HALO}",
        "set ::rid_macros {",
        *[f"  {{{m} {i} {x} {y} {o}}}" for m, i, x, y, o in slots],
        "}",
        "set ::rid_pins {",
        *[f"  {{{side} {lo:.3f} {hi:.3f} {{{names}}}}}" for side, lo, hi, names in pins],
        "}",
        f"set ::rid_bump_pad {BUMP_PAD}",
        "set ::rid_bumps {",
        *[f"  {{{net} {x} {y}}}" for net, x, y in bumps],
        "}",
    ]
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    (out / "derivation.txt").write_text("\n".join(lines) + "\n")
    print(f"Wrote {out}/floorplan.tcl, outline.mk and derivation.txt")


if __name__ == "__main__":
    main()
