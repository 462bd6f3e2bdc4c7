#!/usr/bin/env python3
"""Spare cells of rid"""

import argparse
import math
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(ao|rim)_(\d+)_(\d+)_([a-z0-9]+)$")
LEAF = re.compile(r"^clkbuf_leaf_\d+_(.+)$")
REGION_NAMES = {"rim": "switched rectangle", "ao": "always-on L"}
RAILS = {"rim": "VDD_RIM", "ao": "VDD_AO"}
GROUND = "VSS"
FENCE = "RIM"
PHYSICAL_CLASSES = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "taps", "ENDCAP": "end caps"}
SHARE_RANGE = (0.005, 0.015)

# Slack on the reach
# The flow puts each group's cells in one line centred on its grid point, and the legalizer spreads them over a few
# rows, which moves the group's centre by up to about 1.5 um. The check allows 2 um on top of the reach for this.
REACH_TOLERANCE = 2.0

FUNCTIONS = {
    "INV": "inverter",
    "BUF": "buffer",
    "NAND2": "2-input NAND",
    "NOR2": "2-input NOR",
    "AO21": "AND-OR, (A1 and A2) or B",
    "OA21": "OR-AND, (A1 or A2) and B",
    "XOR2": "2-input XOR",
    "AO22": "AND-OR, (A1 and A2) or (B1 and B2)",
    "SDFH": "scan flop, inverted output",
    "TIELO": "tie low, drives the group's tie net",
}


def fail(text):
    print(f"spares: {text}")
    print("SPARES FAIL")
    sys.exit(1)


def kind_of(master):
    return master.split("_")[0].lower()


# Settings of the layout flow
def read_settings(path, design):
    text = Path(path).read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([\w.]+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    wanted = f"RID_SPARES.{design}"
    if wanted not in values:
        fail(f"{path} sets no {wanted}, so whether {design} has spares is unknown")
    settings = {"enabled": values[wanted] == "1"}
    if settings["enabled"]:
        for key in ("RID_SPARE_REACH", "RID_SPARE_CELLS", "RID_SPARE_TIE"):
            if not values.get(key):
                fail(f"{path} sets no {key}")
        settings["reach"] = float(values["RID_SPARE_REACH"])
        settings["tie"] = values["RID_SPARE_TIE"]
        settings["mix"] = values["RID_SPARE_CELLS"].split() + [settings["tie"]]
    return settings


# Regions and SRAMs of the floorplan
def tcl_value(text, name):
    start = text.find(f"set ::{name} ")
    if start < 0:
        fail(f"the floorplan sets no ::{name}")
    start = text.index("{", start)
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index]
    fail(f"the floorplan's ::{name} has no closing brace")


def read_floorplan(path):
    text = Path(path).read_text()
    rim = tuple(float(value) for value in tcl_value(text, "rid_rim").split())
    always_on = [tuple(float(value) for value in box.split())
                 for box in re.findall(r"\{([^{}]*)\}", tcl_value(text, "rid_ao"))]
    macros = [box.split() for box in re.findall(r"\{([^{}]*)\}", tcl_value(text, "rid_macros"))]
    if len(rim) != 4 or not always_on or any(len(box) != 4 for box in always_on):
        fail(f"{path} gives no rectangle for a region")
    return {"rim": [rim], "ao": always_on}, macros


# Cells of the LEFs that the DEF uses
def lef_files(folder, masters):
    files = set()
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour:
            files.add(folder / f"asap7sc7p5t_28_{flavour.group(1)}_1x_220121a.lef")
        else:
            files.add(folder / f"{master}.lef")
    missing = sorted(str(path) for path in files if not path.is_file())
    if missing:
        fail(f"no LEF {', '.join(missing)}")
    return sorted(files)


def read_lef(paths):
    cells = {}
    macro = pin = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cells[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return cells


# Placement, nets, supplies and fence of the routed DEF
# Only the nets that touch a spare and the supply nets are kept. The layout's writer lists the cells' supply
# pins under NETS with USE POWER or GROUND, not under SPECIALNETS, so both sections are read for them.
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "nets": {}, "supplies": {}, "groups": {}}
    section = None
    statement = None

    def finish(statement):
        if section == "COMPONENTS":
            words = statement["text"].split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement["text"])
            design["components"][unescape(words[1])] = \
                (words[2], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
        elif section in ("NETS", "SPECIALNETS"):
            name = statement["name"]
            terminals = statement["terminals"]
            use = statement["use"]
            if use in ("POWER", "GROUND") or name in ("VDD_AO", "VDD_RIM", GROUND):
                for terminal in terminals:
                    design["supplies"][terminal] = name
            elif any(terminal[0].startswith("spare_") for terminal in terminals) or name.startswith("spare_"):
                design["nets"][name] = terminals
        elif section == "GROUPS":
            words = statement["text"].split(" + ")[0].replace(";", " ").split()
            design["groups"][words[1]] = {unescape(word) for word in words[2:]}

    with open(path) as stream:
        for line in stream:
            if line.startswith("END DESIGN"):
                design["ended"] = True
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
                continue
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|GROUPS) \d+ ;", line)
            if match:
                section = match.group(1)
                continue
            if section and line.startswith(f"END {section}"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split()
                statement = {"name": unescape(words[1]), "text": "", "terminals": [], "head": True, "use": None}
            if statement is None:
                continue
            if section in ("NETS", "SPECIALNETS"):
                if statement["head"]:
                    head = stripped.split(" + ", 1)[0] if " + " in stripped else stripped
                    if stripped.startswith("+"):
                        head = ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst != "*" and not re.match(r"-?\d+$", inst):
                            statement["terminals"].append((unescape(inst), pin))
                    if " + " in stripped or stripped.startswith("+"):
                        statement["head"] = False
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    statement["use"] = use.group(1)
            else:
                statement["text"] += " " + stripped
            if stripped.endswith(";"):
                finish(statement)
                statement = None
    if "units" not in design or "ended" not in design:
        fail(f"{path} gives no units or has no END DESIGN")
    if not design["components"]:
        fail(f"{path} has no COMPONENTS section")
    return design


class Layout:
    def __init__(self, def_path, lef_folder, floorplan_path):
        print(f"spares: reading {def_path}")
        self.design = read_def(def_path)
        masters = {master for master, _place in self.design["components"].values()}
        files = lef_files(Path(lef_folder), masters)
        print(f"spares: reading {len(files)} LEFs for {len(masters)} cell types")
        self.cells = read_lef(files)
        unknown = sorted(masters - set(self.cells))
        if unknown:
            fail(f"no LEF defines {', '.join(unknown[:5])}")
        self.regions, self.macros = read_floorplan(floorplan_path)
        print(f"spares: regions from {floorplan_path}: switched {self.regions['rim'][0]}, "
              f"always-on {' and '.join(str(box) for box in self.regions['ao'])}")
        units = self.design["units"]
        unplaced = [name for name, (_master, place) in self.design["components"].items() if place is None]
        if unplaced:
            fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

        # Hold the floorplan to this layout by the places of its SRAMs
        placed = sorted((master, round(x / units, 3), round(y / units, 3))
                        for master, (x, y, _orient) in self.design["components"].values()
                        if self.cells[master]["class"].startswith("BLOCK"))
        planned = sorted((macro[0], round(float(macro[2]), 3), round(float(macro[3]), 3)) for macro in self.macros)
        if not planned or placed != planned:
            fail(f"the SRAMs of the DEF do not stand where {floorplan_path} places them, so it is not the floorplan of "
                 "this layout")
        print(f"spares: the {len(placed)} SRAMs stand where the floorplan places them")

        self.boxes = {}
        for name, (master, (x, y, orient)) in self.design["components"].items():
            width, height = self.cells[master]["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.boxes[name] = (x / units, y / units, x / units + width, y / units + height)

    def centre(self, name):
        box = self.boxes[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def physical(self, name):
        master = self.design["components"][name][0]
        kind = self.cells[master]["class"]
        return next((label for prefix, label in PHYSICAL_CLASSES.items() if kind.startswith(prefix)), None)

    def pins(self, name, direction):
        return self.master_pins(self.design["components"][name][0], direction)

    def master_pins(self, master, direction):
        if master not in self.cells:
            fail(f"no LEF defines {master}, a cell of the spare groups")
        return sorted(pin for pin, value in self.cells[master]["pins"].items()
                      if value["direction"] == direction and value["use"] in ("SIGNAL", "CLOCK"))


def inside(box, regions):
    """A box lies in the union of the region's rectangles when its four corners do, which holds for an L."""
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    return all(any(r[0] - 1e-6 <= x <= r[2] + 1e-6 and r[1] - 1e-6 <= y <= r[3] + 1e-6 for r in regions)
               for x, y in corners)


# Spares that a metal-only change put to use
# The change list has one line per pin: instance, cell, pin, the net it was cut from (or -) and the net it joined
# (or - where an output was left open). Lines that begin with # are comments, and lines of cells other than spares
# are read but not judged here.
def read_changes(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = [line.split("\t") for line in lines[1:]]
    if not lines or lines[0].split("\t") != ["instance", "cell", "pin", "from", "to"] or \
            any(len(row) != 5 for row in rows):
        fail(f"{path} is not a change list with the columns instance, cell, pin, from and to")
    used = {}
    for instance, master, pin, _old, net in rows:
        if not instance.startswith("spare_"):
            continue
        spare = used.setdefault(instance, {"cell": master, "pins": {}})
        if spare["cell"] != master:
            fail(f"{path} gives {instance} as both {spare['cell']} and {master}")
        spare["pins"][pin] = net
    print(f"spares: {path} uses {len(used)} spares: {', '.join(sorted(used)) or 'none'}")
    return used


def pin_nets(nets):
    found = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            found[terminal] = net
    return found


def used_faults(layout, groups, used):
    """Hold every used spare to the change list: the pins it names on their nets, the rest on the tie or open."""
    components = layout.design["components"]
    nets = layout.design["nets"]
    pin_net = pin_nets(nets)
    members = {name: key for key, group in groups.items() for name in group.values()}
    faults = []
    for name, spare in sorted(used.items()):
        if name not in members:
            faults.append(f"{name} of the change list is no spare of the layout")
            continue
        if components[name][0] != spare["cell"]:
            faults.append(f"{name} is a {components[name][0]}, not the {spare['cell']} of the change list")
            continue
        tie_net = f"{prefix(members[name])}_tie"
        for pin in layout.pins(name, "INPUT"):
            net = pin_net.get((name, pin))
            wanted = spare["pins"].get(pin, tie_net)
            if net != wanted:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not on {wanted}")
        for pin in layout.pins(name, "OUTPUT"):
            net = pin_net.get((name, pin))
            wanted = spare["pins"].get(pin, "-")
            loads = [terminal for terminal in nets.get(net, []) if terminal != (name, pin)]
            if wanted == "-" and loads:
                faults.append(f"{name}/{pin} drives {net}, which the change list leaves open")
            elif wanted != "-" and (net != wanted or not loads):
                faults.append(f"{name}/{pin} drives {net or 'no net'} with {len(loads)} loads, not {wanted}")
        unknown = sorted(set(spare["pins"]) - set(layout.pins(name, "INPUT")) - set(layout.pins(name, "OUTPUT")))
        if unknown:
            faults.append(f"{name} has no signal pin {', '.join(unknown)}")
    return faults


# Group the spares by name
def find_groups(layout, faults):
    groups = defaultdict(dict)
    for name in layout.design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is not named spare_<ao|rim>_<row>_<column>_<kind>")
            continue
        region, row, column, kind = match.groups()
        groups[(region, int(row), int(column))][kind] = name
    return groups


def group_centre(layout, members):
    boxes = [layout.boxes[name] for name in members.values()]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)


def prefix(key):
    return f"spare_{key[0]}_{key[1]}_{key[2]}"


# Distance of every logic cell of a region to the nearest group of that region
def reach_of(layout, groups, fence):
    centres = defaultdict(list)
    for key, members in groups.items():
        centres[key[0]].append((group_centre(layout, members), prefix(key)))
    farthest = {}
    distances = defaultdict(list)
    counted = defaultdict(int)
    for name, (master, _place) in layout.design["components"].items():
        if name.startswith("spare_") or layout.physical(name) or layout.cells[master]["class"].startswith("BLOCK"):
            continue
        region = "rim" if name in fence else "ao"
        if not centres[region]:
            continue
        counted[region] += 1
        x, y = layout.centre(name)
        distance, nearest = min((math.hypot(x - gx, y - gy), group) for (gx, gy), group in centres[region])
        if region not in farthest or distance > farthest[region][0]:
            farthest[region] = (distance, name, nearest, (x, y))
        distances[region].append((distance, name, nearest))
    return farthest, distances, counted


def count_placed(layout):
    left_out = defaultdict(int)
    placed = 0
    for name in layout.design["components"]:
        label = layout.physical(name)
        if label:
            left_out[label] += 1
        else:
            placed += 1
    return placed, left_out


# Check mode
def check(layout, settings, used=None):
    components = layout.design["components"]
    nets = layout.design["nets"]
    supplies = layout.design["supplies"]
    fence = layout.design["groups"].get(FENCE)
    if fence is None:
        fail(f"the DEF has no group {FENCE}")
    failures = 0

    def report(item, faults, figure):
        nonlocal failures
        if faults:
            figure = f"{len(faults)} fault" + "s" * (len(faults) > 1)
        print(f"  {'FAIL' if faults else 'PASS'}  {item:12s} {figure}")
        for text in faults[:20]:
            print(f"spares: FAIL {text}")
        if len(faults) > 20:
            print(f"spares: and {len(faults) - 20} more")
        failures += bool(faults)

    faults = []
    groups = find_groups(layout, faults)
    spare_cells = sum(len(members) for members in groups.values())
    counts = defaultdict(int)
    for key in groups:
        counts[key[0]] += 1
    print(f"spares: {len(groups)} groups, {spare_cells} cells: {counts['rim']} groups in the switched rectangle, "
          f"{counts['ao']} in the always-on L")
    if not groups:
        fail("the layout holds no spare group")

    # Each group holds the mix once
    wanted = {kind_of(master): master for master in settings["mix"]}
    for key, members in sorted(groups.items()):
        missing = sorted(set(wanted) - set(members))
        extra = sorted(set(members) - set(wanted))
        if missing:
            faults.append(f"{prefix(key)} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{prefix(key)} has cells outside the mix: {', '.join(members[k] for k in extra)}")
        for kind, name in members.items():
            if kind in wanted and components[name][0] != wanted[kind]:
                faults.append(f"{name} is a {components[name][0]}, not a {wanted[kind]}")
    report("mix", faults, f"every group holds the {len(wanted)} cells {' '.join(sorted(wanted))}")

    # Region and fence
    faults = []
    for key, members in sorted(groups.items()):
        region = key[0]
        for name in members.values():
            if not inside(layout.boxes[name], layout.regions[region]):
                box = layout.boxes[name]
                faults.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) stands outside the "
                              f"{REGION_NAMES[region]}")
            if region == "rim" and name not in fence:
                faults.append(f"{name} is not in the fence {FENCE}")
            holder = next((group for group, held in layout.design["groups"].items() if name in held), None)
            if region == "ao" and holder:
                faults.append(f"{name} of the always-on L is in the fence {holder}")
    report("regions", faults, f"switched spares in the fence {FENCE} and its rectangle, always-on spares in the L "
           "and in no fence")

    # Rails of every spare and tie
    faults = []
    for key, members in sorted(groups.items()):
        rail = RAILS[key[0]]
        for name in members.values():
            master = components[name][0]
            for pin, value in layout.cells[master]["pins"].items():
                wanted_net = rail if value["use"] == "POWER" else GROUND if value["use"] == "GROUND" else None
                have = supplies.get((name, pin), "nothing")
                if wanted_net and have != wanted_net:
                    faults.append(f"{name}/{pin} of the {REGION_NAMES[key[0]]} is on {have}, not {wanted_net}")
    report("rails", faults, "switched spares on VDD_RIM, always-on spares on VDD_AO, all on VSS")

    # Inputs on the group's tie, outputs open
    pin_net = pin_nets(nets)
    inputs = []
    outputs = []
    for key, members in sorted(groups.items()):
        tie_net = f"{prefix(key)}_tie"
        tie = members.get(kind_of(settings["tie"]))
        if tie is None or pin_net.get((tie, layout.pins(tie, "OUTPUT")[0])) != tie_net:
            inputs.append(f"{tie_net} is not driven by the group's tie cell")
        strangers = [f"{inst}/{pin}" for inst, pin in nets.get(tie_net, []) if inst not in members.values()]
        if strangers:
            inputs.append(f"{tie_net} also reaches {', '.join(strangers[:4])}")
        for name in members.values():
            if used and name in used:
                continue
            for pin in layout.pins(name, "INPUT"):
                net = pin_net.get((name, pin))
                if net != tie_net:
                    inputs.append(f"{name}/{pin} is on {net or 'no net'}, not on {tie_net}")
            if name == tie:
                continue
            for pin in layout.pins(name, "OUTPUT"):
                net = pin_net.get((name, pin))
                loads = [f"{inst}/{other}" for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
                if loads:
                    outputs.append(f"{name}/{pin} drives {', '.join(loads[:4])} on {net}")
    if used is None:
        report("inputs", inputs, "every input on its group's tie net, which reaches nothing else")
        report("outputs", outputs, "every output open")
    else:
        report("inputs", inputs, "every input of an unused spare on its group's tie net, which reaches nothing else")
        report("outputs", outputs, "every output of an unused spare open")
        report("used", used_faults(layout, groups, used),
               f"{len(used)} spares joined as the change list says, their other inputs tied and outputs open")
        print(f"spares: {len(used)} used and {spare_cells - len(used)} unused of {spare_cells} spare cells")

    # Reach of every logic cell
    faults = []
    farthest, distances, counted = reach_of(layout, groups, fence)
    limit = settings["reach"] + REACH_TOLERANCE
    for region in ("rim", "ao"):
        if region not in farthest:
            faults.append(f"the {REGION_NAMES[region]} has no group or no logic cell")
            continue
        for distance, name, nearest in sorted(distances[region], reverse=True):
            if distance > limit:
                faults.append(f"{name} of the {REGION_NAMES[region]} is {distance:.1f} um from its nearest group "
                              f"{nearest}")
        distance, name, nearest, _point = farthest[region]
        print(f"spares: {counted[region]} logic cells of the {REGION_NAMES[region]}, farthest {name} at "
              f"{distance:.1f} um from {nearest}")
    report("reach", faults, f"every logic cell within {settings['reach']:g} + {REACH_TOLERANCE:g} um of a group "
           "of its region, centre to group centre")

    # Share of the placed cells
    placed, left_out = count_placed(layout)
    share = spare_cells / placed
    low, high = SHARE_RANGE
    print(f"spares: {placed} placed cells, leaving out " +
          ", ".join(f"{count} {label}" for label, count in sorted(left_out.items())))
    faults = [] if low <= share <= high else [f"{spare_cells} spares are {share:.2%} of {placed} placed cells, "
                                               f"outside {low:.1%} to {high:.1%}"]
    report("share", faults, f"{spare_cells} of {placed} placed cells, {share:.2%} (between {low:.1%} and {high:.1%})")

    print("SPARES FAIL" if failures else "SPARES PASS")
    sys.exit(1 if failures else 0)


def check_none(def_path, design):
    print(f"spares: {design} has no spare cells in the flow settings; checking that {def_path} holds none")
    found = []
    components = 0
    section = None
    ended = False
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", line)
            if match:
                section = match.group(1)
            elif line.startswith("END DESIGN"):
                ended = True
            elif section and line.startswith("END "):
                section = None
            elif section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    components += section == "COMPONENTS"
                    if match.group(1).startswith("spare_"):
                        found.append(match.group(1))
    if not components or not ended:
        fail(f"{def_path} has no components or no END DESIGN, so it cannot be judged")
    if found:
        fail(f"FAIL the layout holds {len(found)} spare cells or nets, such as {', '.join(found[:5])}")
    print(f"spares: none of the {components} instances and no net of {def_path} is named spare_*")
    print("SPARES PASS")


# Leaf buffers of the clock trees, by region and clock
# The tree builder names each leaf buffer clkbuf_leaf_<n>_<net>, after the net it was built on: a tap net of
# u_rim or u_ao for clk_core, or hclk.
def clock_leaves(layout):
    leaves = defaultdict(list)
    for name in layout.design["components"]:
        match = LEAF.match(name)
        if not match:
            continue
        net = match.group(1)
        if net == "hclk":
            key = ("ao", "hclk")
        elif net.startswith("u_rim_"):
            key = ("rim", "clk_core")
        elif net.startswith("u_ao_"):
            key = ("ao", "clk_core")
        else:
            fail(f"the leaf buffer {name} is on none of the known clock nets")
        leaves[key].append((name, layout.centre(name)))
    for key in (("rim", "clk_core"), ("ao", "clk_core"), ("ao", "hclk")):
        if not leaves[key]:
            fail(f"the layout has no {key[1]} leaf buffer in the {REGION_NAMES[key[0]]}")
    return leaves


def nearest_leaves(leaves, region, x, y):
    clocks = ["clk_core"] + (["hclk"] if region == "ao" else [])
    text = []
    for clock in clocks:
        name, (lx, ly) = min(leaves[(region, clock)], key=lambda leaf: math.hypot(leaf[1][0] - x, leaf[1][1] - y))
        text.append(f"{clock}: ``{name}``, {math.hypot(lx - x, ly - y):.1f} um")
    return "; ".join(text)


# Spares in use, from the change list and the layout
def used_section(layout, groups, used):
    pin_net = pin_nets(layout.design["nets"])
    keys = {prefix(key) for key, members in groups.items() if set(members.values()) & set(used)}
    lines = [
        "",
        "Spares in use",
        "~~~~~~~~~~~~~",
        "",
        f"The change of this layout uses {len(used)} spares of {len(keys)} groups. Each row gives the pins that",
        "the change joined, with their nets in the routed layout. The inputs that it leaves out stay on the",
        "group's tie net. A used flop is a functional flop, clocked from the leaf net that its row names, and",
        "stays off the scan chains.",
        "",
        ".. list-table:: Spares used by the change",
        "   :header-rows: 1",
        "",
        "   * - Spare",
        "     - Cell",
        "     - Pins joined",
    ]
    for name, spare in sorted(used.items()):
        joined = [f"``{pin}`` to ``{pin_net.get((name, pin))}``" for pin in sorted(spare["pins"])]
        lines += [f"   * - ``{name}``", f"     - ``{spare['cell']}``", f"     - {', '.join(joined)}"]
    return lines


# Table mode
def table(layout, settings, run, command, def_path, used=None):
    groups = find_groups(layout, [])
    if not groups:
        fail("the layout holds no spare group, so no table is written")
    if used is not None:
        faults = used_faults(layout, groups, used)
        for text in faults[:20]:
            print(f"spares: FAIL {text}")
        if faults:
            fail(f"the layout does not join {len(faults)} pins of spares as the change list says, so no table "
                 "is written")
    components = layout.design["components"]
    supplies = layout.design["supplies"]
    fence = layout.design["groups"].get(FENCE, set())
    wanted = {kind_of(master): master for master in settings["mix"]}
    placed, _left_out = count_placed(layout)
    farthest, _distances, _counted = reach_of(layout, groups, fence)

    source = f"run {run}" if run.isdigit() else run
    command = f"{command} SPARE_RUN={shlex.quote(run)}"
    reach = f"{settings['reach']:g}"
    lines = [
        f".. Generated by {command} (scripts/spare_table.py)",
        f".. from the routed DEF ({Path(def_path).name}) of {source}. Edit the flow or the script, not this file.",
        "",
        "``rid`` carries spare cells for a later metal-only change. They stand in groups on a grid over each",
        "supply region, so that every register and gate of the block has a group on its own rail within about",
        f"{reach} um. Every input of a spare is tied low and every output is open, so the spares do nothing",
        "until a change joins them. The tables below are generated by ``make spare-table`` from the routed",
        f"layout of {source}.",
        "",
        "Using a group",
        "~~~~~~~~~~~~~",
        "",
        "A group is named ``spare_<region>_<row>_<column>``, and each of its cells adds the first part of its",
        "kit cell's name in lower case, for example ``spare_rim_2_4_nand2x1``. The region is ``rim`` for the",
        "switched rectangle (VDD_RIM) and ``ao`` for the always-on L (VDD_AO). The switched rectangle has one",
        "grid of rows and columns. The always-on L has row 0 along the south strip and, east of its last",
        "column, one more column up the east strip from row 1. Grid points that fell on an SRAM were moved into",
        "the nearest channel, or dropped where a group already stood there, so some numbers are missing. The",
        "group's tie cell drives the net ``spare_<region>_<row>_<column>_tie``, which holds every input of the",
        "group.",
        "",
        "Take the nearest group (see Groups below) of the region that holds the logic you change, because a",
        "spare is fixed to its region's rail and fence. For each spare that you use:",
        "",
        "#. Cut each input that you use from the tie net and join it to its new driver. Inputs that you leave",
        "   unused stay on the tie net.",
        "#. Join the output to its loads.",
        "#. For the flop, also cut ``CLK`` from the tie net and join it to a leaf net of the clock of the",
        "   logic that you change, in the same region: ``clk_core`` below the clock gate ``u_rim.u_cg`` in the",
        "   switched rectangle, and ``clk_core`` or ``hclk`` in the always-on L. The table of groups names the",
        "   nearest leaf buffer of each; its output net is the leaf net. The leaf then drives one more clock",
        "   pin and its wire, so time it again. ``SE`` and ``SI`` stay tied low, so the flop runs in",
        "   functional mode and stays off the scan chains.",
        "",
        "The kit has no mux cell. For a 2-input mux, drive ``A1`` of the ``ao22x1`` with the select and ``B1``",
        "with the select through the group's ``invx1``. The input that a high select chooses goes into ``A2``",
        "and the other into ``B2``.",
        "",
        "The gates and the tie cell of every group are marked dont_touch in the layout database, so repair",
        "leaves them alone. The flop is not, because the clock tree builder stops at a kept flop, and",
        "``make spare-check`` confirms that every group still holds it.",
        "",
        ".. list-table:: Cells of a group",
        "   :header-rows: 1",
        "",
        "   * - Kind",
        "     - Cell",
        "     - Inputs",
        "     - Output",
        "     - Function",
    ]
    for kind, master in wanted.items():
        ins = ", ".join(f"``{pin}``" for pin in layout.master_pins(master, "INPUT")) or "none"
        outs = ", ".join(f"``{pin}``" for pin in layout.master_pins(master, "OUTPUT"))
        function = next((text for key, text in FUNCTIONS.items() if master.startswith(key)), "")
        lines += [f"   * - ``{kind}``", f"     - ``{master}``", f"     - {ins}", f"     - {outs}", f"     - {function}"]

    lines += [
        "",
        "Groups",
        "~~~~~~",
        "",
        "The centre is that of the bounding box of the group's cells, in um from the die's lower left corner.",
        "",
        ".. list-table:: Spare groups of rid",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Region",
        "     - Rail",
        "     - Centre x",
        "     - Centre y",
        "     - Cells",
        "     - Nearest clock leaf buffers",
    ] + (["     - Used"] if used is not None else [])
    leaves = clock_leaves(layout)
    for key in sorted(groups, key=lambda k: (k[0] != "rim", k[1], k[2])):
        members = groups[key]
        x, y = group_centre(layout, members)
        rails = sorted({supplies.get((name, pin), "none") for name in members.values()
                        for pin, value in layout.cells[components[name][0]]["pins"].items()
                        if value["use"] == "POWER"})
        missing = sorted(set(wanted) - set(members))
        extra = sorted(set(members) - set(wanted))
        held = f"all {len(wanted)}" if not missing and not extra else \
            f"{len(members)}" + (f", without {', '.join(missing)}" if missing else "") + \
            (f", with {', '.join(extra)}" if extra else "")
        lines += [f"   * - ``{prefix(key)}``", f"     - {key[0]}", f"     - {' and '.join(rails)}",
                  f"     - {x:.2f}", f"     - {y:.2f}", f"     - {held}",
                  f"     - {nearest_leaves(leaves, key[0], x, y)}"]
        if used is not None:
            taken = [kind for kind, name in sorted(members.items()) if name in used]
            lines += [f"     - {', '.join(f'``{kind}``' for kind in taken) or 'none'}"]

    if used is not None:
        lines += used_section(layout, groups, used)

    lines += [
        "",
        "Summary",
        "~~~~~~~",
        "",
        f"Placed cells are every instance of the layout but fill, decap and tap cells, {placed:,} in all, so",
        "the SRAMs and the spares count. The distance of a logic cell (a register or gate, not a tap, fill,",
        "decap cell, SRAM or spare) is measured in a straight line from its centre to the centre of the",
        "nearest group of its region.",
        "",
        ".. list-table:: Spares by region",
        "   :header-rows: 1",
        "",
        "   * - Region",
        "     - Rail",
        "     - Groups",
        "     - Cells",
        "     - Share of placed cells",
        "     - Farthest logic cell from its nearest group",
    ] + (["     - Used", "     - Unused"] if used is not None else [])
    for region in ("rim", "ao"):
        keys = [key for key in groups if key[0] == region]
        cells = sum(len(groups[key]) for key in keys)
        if region in farthest:
            distance, name, nearest, (x, y) = farthest[region]
            far = f"{distance:.1f} um, ``{name}`` at ({x:.1f}, {y:.1f}) from ``{nearest}``"
        else:
            far = "no group"
        lines += [f"   * - {region}, {REGION_NAMES[region]}", f"     - {RAILS[region]}", f"     - {len(keys)}",
                  f"     - {cells}", f"     - {cells / placed:.2%}", f"     - {far}"]
        if used is not None:
            taken = sum(name in used for key in keys for name in groups[key].values())
            lines += [f"     - {taken}", f"     - {cells - taken}"]
    total = sum(len(members) for members in groups.values())
    lines += ["   * - both", "     - ", f"     - {len(groups)}", f"     - {total}", f"     - {total / placed:.2%}",
              "     - "]
    if used is not None:
        lines += [f"     - {len(used)}", f"     - {total - len(used)}"]
    lines += [
        "",
        "``make spare-check`` holds the routed layout to these rules:",
        "",
        "* every group holds each cell of the table above once, and nothing else",
        f"* every switched spare stands in the switched rectangle and in the fence {FENCE}, and every always-on",
        "  spare in the always-on L and in no fence",
        "* every spare is on its region's rail and on VSS",
    ]
    if used is None:
        lines += ["* every input is on its group's tie net, which reaches nothing else, and every output is open"]
    else:
        lines += [
            "* every input of an unused spare is on its group's tie net, which reaches nothing else, and every",
            "  output of an unused spare is open",
            "* every used spare is joined as the change list says, and its other inputs stay on the tie net",
        ]
    lines += [
        f"* no logic cell is farther than {reach} um from the nearest group of its region, with",
        f"  {REACH_TOLERANCE:g} um more for the legalizer, which spreads each group over a few rows",
        f"* the spares are {SHARE_RANGE[0]:.1%} to {SHARE_RANGE[1]:.1%} of the placed cells",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the table of rid's spare cells, or check them.")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF")
    parser.add_argument("--lef", required=True, type=Path, help="folder of the kit's LEFs")
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.tcl that the flow used")
    parser.add_argument("--config", required=True, type=Path, help="the layout flow's config.mk")
    parser.add_argument("--design", default="rid")
    parser.add_argument("--check", action="store_true", help="check the spares instead of writing the table")
    parser.add_argument("--run", help="run whose DEF this is, named in the document")
    parser.add_argument("--out", type=Path, help="document to write")
    parser.add_argument("--command", default="make spare-table", help="command named in the document")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only change that uses spares")
    args = parser.parse_args()

    for path in (args.def_path, args.config):
        if not path.is_file():
            fail(f"{path} does not exist")
    settings = read_settings(args.config, args.design)

    if args.check and not settings["enabled"]:
        check_none(args.def_path, args.design)
        return
    if not settings["enabled"]:
        fail(f"{args.design} has no spare cells in the flow settings, so there is no table to write")
    if not args.floorplan.is_file():
        fail(f"{args.floorplan} does not exist")
    print(f"spares: {args.design} from {args.config}: reach {settings['reach']:g} um, groups of "
          f"{len(settings['mix'])} cells")
    layout = Layout(args.def_path, args.lef, args.floorplan)
    used = read_changes(args.changes) if args.changes else None

    if args.check:
        check(layout, settings, used)
        return
    if not args.run or not args.out:
        fail("the table needs --run, naming the run of the DEF, and --out")
    args.out.write_text(table(layout, settings, args.run, args.command, args.def_path, used))
    print(f"spares: wrote {args.out}")


if __name__ == "__main__":
    main()
