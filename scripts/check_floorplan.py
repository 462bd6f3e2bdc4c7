#!/usr/bin/env python3
"""Floorplan check of rid and its derivatives"""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import ASPECT, HALO, TREE_GROWTH, UTILIZATION  # noqa: E402

# Placement leaves room for the tree and the hold buffers, so a placed layout is held to 2 points and a routed one
# to half a point.
PLACED_TOLERANCE = 0.02
ROUTED_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
NORTH_EDGE_TOLERANCE = 5.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SAMPLE_SRAM = "fakeram_256x128"
CUSUM_SRAM = "fakeram_256x64"
SWITCHED = re.compile(r"^u_rim/")
ALWAYS_ON = re.compile(r"^u_(ao|iso)/")
CLAMP = re.compile(r"^u_iso/")
SPARE = re.compile(r"^spare_")
CHAINS = {k: ("RIM", "clk_core") for k in range(6)}
CHAINS.update({6: ("AO", "clk_core"), 7: ("AO", "hclk")})
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}

# Pin sides: patterns, edge, and where along the edge (a callable on the floorplan)
PIN_RULES = [
    ("clk_core rst_core_n", "bottom", lambda f: (0, 10)),
    ("ahb_* hclk hresetn pwr_req pwr_ack test_mode scan_en scan_in* scan_out*", "bottom",
     lambda f: (0, f["die"][2])),
    ("smp_valid smp_data* smp_strobe", "top", lambda f: (0.2 * f["die"][2], 0.8 * f["die"][2])),
    ("smp_ready", "top", lambda f: (f["rim"][2], f["die"][2])),
    ("rpt_*", "right", lambda f: (f["rim"][1] - 2, f["rim"][1] + 50)),
]


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Return {macro: {size, class, pins: {pin: (direction, use, layers)}}}."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro and words[0] == "CLASS" and not macros[macro]["class"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = ["INPUT", "SIGNAL", set()]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                macros[macro]["pins"][pin][1] = words[1]
            elif macro and pin and words[0] == "LAYER":
                macros[macro]["pins"][pin][2].add(words[1])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^([A-Z]+) (\d+) ;\n(.*?)^END \1\b", text, re.M | re.S):
        statements = [s.strip() for s in re.split(r";\s*\n", match.group(3)) if s.strip().startswith("-")]
        sections[match.group(1)] = statements
    return sections


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    design["rows"] = rows
    sections = def_sections(text)

    components = {}
    for statement in sections.get("COMPONENTS", []):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in sections.get("PINS", []):
        words = statement.split()
        name = words[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["pins"] = pins

    nets = defaultdict(list)
    wiring = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        for statement in sections.get(section, []):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "*":
                    nets[name].append((unescape(inst), pin))
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", statement):
                wiring[name].add(layer)
    design["nets"] = nets
    design["wiring"] = wiring

    shapes = defaultdict(list)
    for statement in sections.get("SPECIALNETS", []):
        name = statement.split()[1]
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = part.split()
            points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", part)]
            if words and points:
                shapes[name].append((words[0], points))
    design["shapes"] = shapes

    regions = {}
    for statement in sections.get("REGIONS", []):
        words = statement.split()
        box = re.search(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement)
        regions[words[1]] = tuple(int(v) / scale for v in box.groups())
    design["regions"] = regions

    groups = {}
    for statement in sections.get("GROUPS", []):
        words = statement.replace("\n", " ").split()
        members = [unescape(word) for word in words[2:] if word != "+" and not word.startswith("REGION")]
        groups[words[1]] = set(members)
    design["groups"] = groups
    return design


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        print(f"  {'PASS' if passed else 'FAIL'}  {name:16s} {figure}")
        if not passed:
            self.failures += 1


def inside(point, box, margin=0.0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="folder with the kit's technology, cell and SRAM LEFs")
    parser.add_argument("--config", required=True, help="the layout flow's config.mk")
    parser.add_argument("--limits", required=True, type=Path, help="the design's locked limits")
    parser.add_argument("--routed", action="store_true", help="hold utilization to the routed layout's tolerance")
    parser.add_argument("--tree-growth", type=float, default=TREE_GROWTH,
                        help="share of the logic area that the clock tree adds, as the outline took it")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only change, whose spare flops are "
                        "functional flops")
    args = parser.parse_args()

    lef_dir = Path(args.lef)
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [lef_dir / f"{SAMPLE_SRAM}.lef", lef_dir / f"{CUSUM_SRAM}.lef"]
    print(f"check_floorplan: reading {len(lefs)} LEFs and {args.def_path}")
    macros = read_lef(lefs)
    design = read_def(args.def_path)
    config = read_config(args.config)
    check = Checker()

    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    rim = design["regions"].get("RIM")
    if rim is None:
        check.item("regions", False, "no RIM region in the DEF")
        sys.exit(1)
    components = design["components"]
    floor = {"die": die, "core": core, "rim": rim}

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = macros[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(name):
        box = box_of(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    unplaced = [name for name, value in components.items() if value[1] is None]
    check.item("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")
    if unplaced:
        sys.exit(1)

    # Outline
    print("Outline")
    width, height = die[2] - die[0], die[3] - die[1]
    check.item("aspect", width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
               f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1 (target {ASPECT}:1)")

    # Cite the outline goal, which sign-off judges
    # A derivative gets its goal once its outline is derived and released, so until then there is none to cite.
    goals = [g for g in tomllib.loads(args.limits.read_text()).get("goal", []) if g.get("figure") == "die_area_um2"]
    if len(goals) > 1:
        check.item("outline goal", False, f"{args.limits.name} holds {len(goals)} goals on die_area_um2")
    elif not goals:
        print(f"  note  die area {width * height:.1f} um2; {args.limits.name} holds no goal on die_area_um2 yet")
    else:
        print(f"  note  die area {width * height:.1f} um2, against the specification's goal on die_area_um2 of "
              f"{goals[0]['min']:,} to {goals[0]['max']:,} um2 at RTL freeze")

    # Utilization
    # The standard cells, taps and SRAMs over the core area, without fill and decap and without the halos.
    print("Utilization")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, *_rest) in components.items():
        kind = macros[master]["class"]
        if kind.startswith("BLOCK") or (kind.startswith("CORE") and "SPACER" not in kind
                                        and not master.startswith(("FILLER", "DECAP"))):
            used += macros[master]["size"][0] * macros[master]["size"][1]
    share = used / core_area
    tolerance = ROUTED_TOLERANCE if args.routed else PLACED_TOLERANCE

    # A placed layout of a design whose outline counts a larger tree is held to a target that much lower
    target = UTILIZATION
    if not args.routed and args.tree_growth > TREE_GROWTH:
        logic = sum(macros[master]["size"][0] * macros[master]["size"][1] for name, (master, *_rest) in components.items()
                    if macros[master]["class"].startswith("CORE") and "SPACER" not in macros[master]["class"]
                    and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
        target -= (args.tree_growth - TREE_GROWTH) * logic / core_area
    check.item("utilization", abs(share - target) <= tolerance,
               f"{used:.0f} of {core_area:.0f} um2, {share:.2%} (target {target:.1%} "
               f"+-{tolerance:.1%})")

    # Macros
    print("Macros")
    srams = {name: value for name, value in components.items() if macros[value[0]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(name) for name in srams}
    problems = []
    for name, box in boxes.items():
        master, x, y, orient = srams[name]
        if not (rim[0] <= box[0] and box[2] <= rim[2] and rim[1] <= box[1] and box[3] <= rim[3]):
            problems.append(f"{name} leaves the switched region")
        if any(abs(v * 1000 - round(v * 1000)) > 1e-6 for v in (x, y)):
            problems.append(f"{name} is off the manufacturing grid")
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and \
                    box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
    check.item("macro legality", not problems, "; ".join(problems) or f"{len(boxes)} SRAMs inside the "
               "switched region, on grid, apart")

    # Orientation and channels: the fakeram pins lie on the west edge of the unrotated macro
    problems = []
    facing = {}
    for name, box in boxes.items():
        orient = srams[name][3]
        if orient not in ("N", "FN", "S", "FS"):
            problems.append(f"{name} is turned on its side ({orient})")
            continue
        side = "west" if orient in ("N", "FS") else "east"
        facing[name] = side
        edge = box[0] if side == "west" else box[2]
        lane = (edge - 2 * HALO, box[1], edge) if side == "west" else (edge, box[1], edge + 2 * HALO)
        for other, other_box in boxes.items():
            if other != name and lane[0] < other_box[2] and other_box[0] < lane[2] and \
                    box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} faces {other} across less than {2 * HALO} um")
        if lane[0] < rim[0] or lane[2] > rim[2]:
            problems.append(f"{name} faces the region edge")
    samples = sorted((n for n in srams if srams[n][0] == SAMPLE_SRAM), key=lambda n: boxes[n][0])
    cusums = [n for n in srams if srams[n][0] == CUSUM_SRAM]
    if len(samples) != 4 or len(cusums) != 4:
        problems.append(f"{len(samples)} sample and {len(cusums)} CUSUM SRAMs, not 4 and 4")
    else:
        if len({boxes[n][1] for n in samples}) != 1 or core[3] - boxes[samples[0]][3] > NORTH_EDGE_TOLERANCE:
            problems.append("the sample SRAMs do not stand in one row at the north edge")
        middle = (boxes[samples[0]][0] + boxes[samples[-1]][2]) / 2
        if not 0.3 * width <= middle <= 0.7 * width:
            problems.append(f"the sample row is centred at x {middle:.1f}, off the middle")
        sides = [facing.get(n) for n in samples]
        if sides != ["east", "west", "east", "west"]:
            problems.append(f"sample SRAM pins face {sides}, not two channels")
        if any(facing.get(n) != "west" for n in cusums):
            problems.append("a CUSUM SRAM does not face west")
        if len({boxes[n][0] for n in cusums}) != 2 or len({boxes[n][1] for n in cusums}) != 2:
            problems.append("the CUSUM SRAMs do not form a 2 x 2 block")
        if rim[2] - max(boxes[n][2] for n in cusums) > HALO:
            problems.append("the CUSUM block is not at the east edge of the switched region")
        if min(boxes[n][0] for n in cusums) < boxes[samples[-1]][2]:
            problems.append("the CUSUM block is not east of the sample row")
    check.item("macro orientation", not problems, "; ".join(problems) or
               "sample row at the north edge facing two channels, CUSUM block in the east facing west")

    # Keep-outs around the SRAMs
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in srams:
            continue
        width_cell, height_cell = macros[master]["size"]
        for sram, box in boxes.items():
            if x < box[2] + HALO - 1e-6 and box[0] - HALO + 1e-6 < x + width_cell and \
                    y < box[3] + HALO - 1e-6 and box[1] - HALO + 1e-6 < y + height_cell:
                intruders.append(f"{name} near {sram}")
                break
    check.item("keep-outs", not intruders, f"{len(intruders)} cells within {HALO} um of an SRAM"
               + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides
    print("Pins")
    problems = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for patterns, edge, span in PIN_RULES:
        low, high = span(floor)
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in patterns.split())]
        if not names:
            problems.append(f"no port matches {patterns}")
        for name in names:
            claimed.add(name)
            at = signal_pins[name]["at"]
            if at is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = at
            where = {"bottom": (y <= die[1] + 0.1, x), "top": (y >= die[3] - 0.1, x),
                     "left": (x <= die[0] + 0.1, y), "right": (x >= die[2] - 0.1, y)}[edge]
            if not where[0] or not low <= where[1] <= high:
                problems.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge between {low:.1f} "
                                f"and {high:.1f}")
    for name in sorted(set(signal_pins) - claimed):
        problems.append(f"{name} has no rule")
    check.item("pin sides", not problems, "; ".join(problems[:4]) + (f" and {len(problems) - 4} more"
               if len(problems) > 4 else "") if problems else f"{len(claimed)} pins on their edges")

    # Routing layers
    print("Layers")
    problems = []
    for key, allowed in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS)):
        if config.get(key) not in allowed:
            problems.append(f"{key} is {config.get(key)}")
    for name, pin in signal_pins.items():
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"pin {name} on {pin['layer']}")
    supplies = ("VDD_AO", "VDD_RIM", "VSS")
    for name, layers in design["wiring"].items():
        if name not in supplies and layers - set(SIGNAL_LAYERS):
            problems.append(f"net {name} on {sorted(layers - set(SIGNAL_LAYERS))}")
    for name in supplies:
        missing = set(SUPPLY_LAYERS) - {layer for layer, _ in design["shapes"].get(name, [])}
        if missing:
            problems.append(f"{name} has no mesh on {sorted(missing)}")
    check.item("routing layers", not problems, "; ".join(problems[:4]) or
               f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, mesh of each supply on M8 and M9")

    # Regions by module and grids by region
    # Repair names a buffer after its load's module, so a hold buffer between a switched driver and its clamp is
    # called u_iso/... although it joined the switched group: the group decides for such a cell.
    print("Domains")
    group = design["groups"].get("RIM", set())
    problems = []
    for name, (master, *_rest) in components.items():
        if name in srams:
            continue
        point = centre(name)
        in_rim = inside(point, rim)
        if SWITCHED.match(name) and not in_rim:
            problems.append(f"{name} of u_rim lies outside the switched region")
        elif ALWAYS_ON.match(name) and in_rim and name not in group:
            problems.append(f"{name} of the always-on logic lies in the switched region")
        elif name in group and not in_rim:
            problems.append(f"{name} of the switched group lies outside its region")
        elif not inside(point, core):
            problems.append(f"{name} lies outside the core")
    check.item("regions", not problems, "; ".join(problems[:3]) or
               f"{sum(1 for n in components if SWITCHED.match(n))} cells of u_rim in the switched region, "
               f"{sum(1 for n in components if ALWAYS_ON.match(n))} of u_ao and u_iso in the always-on L")

    problems = []
    for name in ("VDD_AO", "VDD_RIM"):
        for layer, points in design["shapes"].get(name, []):
            for point in points:
                wrong = (name == "VDD_RIM") != inside(point, rim, 0.01)
                if wrong:
                    problems.append(f"{name} on {layer} at ({point[0]:.2f}, {point[1]:.2f})")
                    break
    check.item("grids", not problems, "; ".join(problems[:3]) or "VDD_RIM inside the switched region, "
               "VDD_AO outside it")

    supply_of = {}
    for name in supplies:
        for inst, pin in design["nets"].get(name, []):
            supply_of[(inst, pin)] = name
    problems = []
    counts = defaultdict(int)
    for name, (master, *_rest) in components.items():
        power = "VDD_RIM" if inside(centre(name), rim) else "VDD_AO"
        for pin, (_direction, use, _layers) in macros[master]["pins"].items():
            wanted = power if use == "POWER" else "VSS" if use == "GROUND" else None
            if wanted and supply_of.get((name, pin)) != wanted:
                problems.append(f"{name}/{pin} on {supply_of.get((name, pin), 'nothing')}, not {wanted}")
            elif wanted == power:
                counts[power] += 1
    check.item("supplies", not problems, "; ".join(problems[:3]) + (f" and {len(problems) - 3} more"
               if len(problems) > 3 else "") if problems else
               f"{counts['VDD_AO']} cells on VDD_AO, {counts['VDD_RIM']} on VDD_RIM, all on VSS")

    # Outputs of the switched domain reach always-on logic only through clamps
    def switched(name):
        return bool(SWITCHED.match(name)) or name in group

    pin_direction = {}
    for name, (master, *_rest) in components.items():
        for pin, (direction, _use, _layers) in macros[master]["pins"].items():
            pin_direction[(name, pin)] = direction
    problems = []
    crossings = 0
    for net, terminals in design["nets"].items():
        if net in supplies:
            continue
        drivers = [t for t in terminals if pin_direction.get(t) == "OUTPUT"]
        if not drivers or not switched(drivers[0][0]):
            continue
        for inst, pin in terminals:
            if inst == "PIN":
                problems.append(f"{net} leaves the block unclamped")
            elif (inst, pin) != drivers[0] and not switched(inst):
                if CLAMP.match(inst):
                    crossings += 1
                else:
                    problems.append(f"{net} reaches {inst}/{pin} unclamped")
    check.item("isolation", not problems, "; ".join(problems[:3]) or
               f"{crossings} switched outputs reach the always-on logic, each through a clamp")

    # Scan chains
    print("Scan")
    functional = changed_flops(args.changes) if args.changes else None
    check_chains(check, design, components, macros, pin_direction, rim, centre, functional)

    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


# Spares that a metal-only change put to use, from its change list
def changed_flops(path):
    if not path.is_file():
        print(f"check_floorplan: {path} does not exist")
        sys.exit(1)
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = [line.split("\t") for line in lines[1:]]
    if not lines or lines[0].split("\t") != ["instance", "cell", "pin", "from", "to"] or \
            any(len(row) != 5 for row in rows):
        print(f"check_floorplan: {path} is not a change list with the columns instance, cell, pin, from and to")
        sys.exit(1)
    return {row[0] for row in rows if SPARE.match(row[0])}


def check_chains(check, design, components, macros, pin_direction, rim, centre, functional=None):
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    scan_flops = {n for n, v in components.items() if "SI" in macros[v[0]]["pins"] and "SE" in macros[v[0]]["pins"]}
    plain_flops = {n for n, v in components.items() if "CLK" in macros[v[0]]["pins"] and n not in scan_flops
                   and not v[0].startswith("ICG") and not macros[v[0]]["class"].startswith("BLOCK")}

    def loads(net):
        """Follow buffers and inverters from a net to its other loads."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            if pin_direction.get((inst, pin)) != "INPUT":
                continue
            master = components[inst][0]
            if pin == "A" and set(macros[master]["pins"]) >= {"A", "Y"} and len(
                    [p for p, v in macros[master]["pins"].items() if v[1] == "SIGNAL"]) == 2:
                found.extend(loads(net_of.get((inst, "Y"))))
            else:
                found.append((inst, pin))
        return found

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            driver = next((t for t in design["nets"].get(net, []) if t[0] == "PIN" or
                           pin_direction.get(t) == "OUTPUT"), None)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inst, pin = driver
            inputs = [p for p in ("CLK", "A") if (inst, p) in net_of]
            if not inputs:
                return None
            net = net_of[(inst, inputs[0])]
        return None

    if not scan_flops:
        check.item("chains", False, f"no scan flop in the design ({len(plain_flops)} plain flops)")
        return
    used = scan_flops & functional if functional else set()
    spares = {n for n in scan_flops if SPARE.match(n)} - used
    lengths = {}
    problems = []
    seen = set()
    for index, (domain, clock) in CHAINS.items():
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while net is not None:
            reached = loads(net)
            nexts = [t for t in reached if t[1] == "SI" and t[0] in scan_flops]
            port = ("PIN", f"scan_out[{index}]")
            clamped = [t for t in reached if CLAMP.match(t[0]) and port in loads(net_of.get((t[0], "Y")))]
            if port in reached or clamped:
                break
            if len(nexts) != 1:
                problems.append(f"chain {index} breaks after {length} flops")
                break
            flop = nexts[0][0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            if flop in spares:
                problems.append(f"spare flop {flop} is on chain {index}")
            if flop in used:
                problems.append(f"functional flop {flop} of the change is on chain {index}")
            flop_domain = "RIM" if inside(centre(flop), rim) else "AO"
            if flop_domain != domain or clock_of(flop) != clock:
                problems.append(f"chain {index} holds {flop} ({flop_domain}, {clock_of(flop)})")
            net = net_of.get((flop, "QN"))
        lengths[index] = length
    # Set the spare flops apart, which stay off the chains
    unchained = scan_flops - spares - used - seen
    for flop in sorted(used - seen):
        if clock_of(flop) not in {clock for _domain, clock in CHAINS.values()}:
            problems.append(f"no clock reaches the functional flop {flop} of the change")
    if unchained or plain_flops:
        problems.append(f"{len(unchained)} scan flops on no chain, {len(plain_flops)} plain flops")
    switched = [lengths[k] for k in range(6)]
    if switched and max(switched) - min(switched) > max(1, 0.1 * max(switched)):
        problems.append(f"switched chains unbalanced ({min(switched)} to {max(switched)})")
    print(f"  note  {len(spares)} spare flops set apart, {len(spares & seen)} of them on a chain")
    if functional is not None:
        print(f"  note  {len(used)} spare flops used by the change, set apart as functional flops on no chain: "
              + (", ".join(f"{flop} ({clock_of(flop)})" for flop in sorted(used)) or "none"))
    check.item("chains", not problems, "; ".join(problems[:3]) or
               "lengths " + ", ".join(f"{k}: {v}" for k, v in lengths.items()) +
               f", {len(spares)} spare flops on none")


if __name__ == "__main__":
    main()
