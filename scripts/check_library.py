#!/usr/bin/env python3
"""Hold the hand-off views of several blocks to one library.

An integrator who takes rid for one sector and rid16 for another reads both blocks' views together: both
abstracts and the timing views of a corner in one timing run, and both GDS files in one layout. That works
only when no name means two things. This script reads the views of each block (named DESIGN=FOLDER) and fails
when

* a Liberty library or cell, a LEF definition (macro, site, via, layer or rule), a Verilog module, a GDS
  library name or a GDS structure has the same name in two blocks but differs between them;
* the GDS files use different database units, so that equal coordinates would mean different places;
* two blocks' timing views of one corner were characterized at different conditions (process, voltage,
  temperature or rail voltages), so that they can't stand in one timing run;
* a view names another block: an identifier, a GDS structure, a GDS library name or a GDS text that is another
  block's name.

With --layout it also writes both GDS files into one layout, each block under a top cell that places them side
by side, and checks that every structure there equals the one in the block's own file. With --sector it writes
the netlists of a sector (each block's ports brought out under the block's name) for the timing runs of
flow/handoff/library.tcl, one with every block and one of each block alone, and with --timing it compares the
per-clock figures of the joint timing run to those of each block alone.

It prints 'LIBRARY PASS' or 'LIBRARY FAIL' and a line for each miss, and exits 1 on a miss or on anything that
it cannot read.
"""

import argparse
import hashlib
import os
import re
import sys

# The views that the hand-off writes, by the suffix of their file name after the block's name
TEXT_VIEWS = (".lef", ".v", ".pg.v", ".spef", ".upf", "_SS.lib", "_TT.lib", "_FF.lib",
              "_func.sdc", "_rim_off.sdc", "_shift.sdc")
GDS_VIEW = ".gds"
CORNERS = ("SS", "TT", "FF")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"library: FAIL {text}")


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def strip_comments(text, style):
    """Remove comments, so that a block's own comment is not a definition; the names check reads them too."""
    if style == "c":
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        return re.sub(r"//[^\n]*", " ", text)
    if style == "hash":
        return re.sub(r"#[^\n]*", " ", text)
    return text


# Liberty

def liberty_groups(text, path):
    """Return the library's name, its conditions and its cells (name to text) of one Liberty file."""
    body = strip_comments(text, "c")
    match = re.search(r"\blibrary\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body)
    if not match:
        raise ValueError(f"{path}: no library group")
    library = match.group(1)
    start = match.end()
    depth = 1
    index = start
    cells = {}
    cell_start = None
    cell_name = None
    # Walk the library's body; a cell group sits at depth 1
    token = re.compile(r"[{}]|\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    while depth > 0:
        found = token.search(body, index)
        if not found:
            raise ValueError(f"{path}: the library group of {library} is not closed")
        if found.group(0) == "{":
            depth += 1
        elif found.group(0) == "}":
            depth -= 1
            if depth == 1 and cell_name is not None:
                cells[cell_name] = body[cell_start:found.end()]
                cell_name = None
        else:
            if depth == 1:
                cell_name = found.group(1)
                cell_start = found.start()
            depth += 1
        index = found.end()
    conditions = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        value = re.search(rf"\b{key}\s*:\s*([-0-9.eE]+)", body[start:])
        if not value:
            raise ValueError(f"{path}: no {key}")
        conditions[key] = float(value.group(1))
    for rail, volts in re.findall(r"\bvoltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-0-9.eE]+)\s*\)", body[start:]):
        conditions[f"voltage_map {rail}"] = float(volts)
    if not cells:
        raise ValueError(f"{path}: library {library} holds no cell")
    return library, conditions, cells


# LEF

LEF_KINDS = ("MACRO", "SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE")


def lef_definitions(text, path):
    """Return the named definitions of one LEF file as (kind, name) to text."""
    body = strip_comments(text, "hash")
    lines = body.split("\n")
    found = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in LEF_KINDS and len(words) >= 2 and not words[-1].endswith(";"):
            kind, name = words[0], words[1]
            end = index + 1
            while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise ValueError(f"{path}: {kind} {name} has no END")
            found[(kind, name)] = "\n".join(line.strip() for line in lines[index:end + 1])
            index = end + 1
        else:
            index += 1
    if not any(kind == "MACRO" for kind, _ in found):
        raise ValueError(f"{path}: no MACRO")
    return found


# Verilog

def verilog_modules(text, path):
    body = strip_comments(text, "c")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", body, flags=re.S):
        modules[match.group(1)] = match.group(0)
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


# GDS

def gds_read(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return layout


def gds_libname(path):
    """The LIBNAME record of a GDS file, read from the stream itself."""
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                raise ValueError(f"{path}: no LIBNAME record")
            length = int.from_bytes(head[:2], "big")
            kind = head[2]
            data = handle.read(length - 4)
            if kind == 0x02:
                return data.rstrip(b"\0").decode("ascii")
            if kind == 0x05:
                raise ValueError(f"{path}: a structure starts before the LIBNAME record")


def cell_digest(layout, cell):
    """A digest of one structure's own shapes, texts and placements, independent of the file's layer order."""
    parts = []
    layers = sorted(((layout.get_info(index), index) for index in layout.layer_indexes()),
                    key=lambda item: (item[0].layer, item[0].datatype))
    for info, index in layers:
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append(f"layer {info.layer}/{info.datatype}")
            parts.extend(shapes)
    placements = []
    for instance in cell.each_inst():
        trans = instance.cplx_trans if instance.is_complex() else instance.trans
        placements.append(f"{layout.cell(instance.cell_index).name} {trans} {instance.a} {instance.b} "
                          f"{instance.na} {instance.nb}")
    parts.extend(sorted(placements))
    return digest("\n".join(parts))


def gds_texts(layout):
    texts = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    texts.add((cell.name, shape.text_string))
    return texts


# Checks

def view_path(folder, design, suffix):
    return os.path.join(folder, design + suffix)


def read_block(design, folder, misses):
    """Read one block's views; a missing or unreadable view is a miss."""
    block = {"design": design, "folder": folder, "text": {}, "liberty": {}, "lef": {}, "verilog": {}}
    for suffix in TEXT_VIEWS:
        path = view_path(folder, design, suffix)
        try:
            block["text"][suffix] = read_text(path)
        except (OSError, UnicodeDecodeError) as error:
            misses.add(f"{design}: can't read {path}: {error}")
    try:
        for corner in CORNERS:
            suffix = f"_{corner}.lib"
            if suffix in block["text"]:
                block["liberty"][corner] = liberty_groups(block["text"][suffix], view_path(folder, design, suffix))
        if ".lef" in block["text"]:
            block["lef"] = lef_definitions(block["text"][".lef"], view_path(folder, design, ".lef"))
        for suffix in (".v", ".pg.v"):
            if suffix in block["text"]:
                block["verilog"][suffix] = verilog_modules(block["text"][suffix], view_path(folder, design, suffix))
    except ValueError as error:
        misses.add(f"{design}: {error}")
    gds = view_path(folder, design, GDS_VIEW)
    try:
        block["gds_libname"] = gds_libname(gds)
        layout = gds_read(gds)
        block["gds_dbu"] = layout.dbu
        block["gds_cells"] = {cell.name: cell_digest(layout, cell) for cell in layout.each_cell()}
        block["gds_tops"] = [cell.name for cell in layout.top_cells()]
        block["gds_texts"] = gds_texts(layout)
    except Exception as error:  # klayout raises its own error types on a bad stream
        misses.add(f"{design}: can't read {gds}: {error}")
    return block


def check_own(block, misses):
    """Each block's views define the block under its own name."""
    design = block["design"]
    for corner, (library, _, cells) in block["liberty"].items():
        if list(cells) != [design]:
            misses.add(f"{design}: the {corner} timing view holds the cells {sorted(cells)}, not {design} alone")
    macros = [name for kind, name in block["lef"] if kind == "MACRO"]
    if block["lef"] and macros != [design]:
        misses.add(f"{design}: the abstract holds the macros {macros}, not {design} alone")
    for suffix, modules in block["verilog"].items():
        if design not in modules:
            misses.add(f"{design}: the netlist {design}{suffix} has no module {design}")
    if "gds_tops" in block and block["gds_tops"] != [design]:
        misses.add(f"{design}: the layout's top structures are {block['gds_tops']}, not {design}")


def check_pair(first, second, misses):
    a, b = first["design"], second["design"]
    pair = f"{a} and {b}"
    compared = 0

    # Liberty libraries and cells, and the conditions of each corner
    libraries = {}
    cells = {}
    for block in (first, second):
        for corner, (library, conditions, block_cells) in block["liberty"].items():
            libraries.setdefault(library, []).append((block["design"], corner, digest(str(conditions)) +
                                                       digest("".join(sorted(block_cells.values())))))
            for name, text in block_cells.items():
                cells.setdefault(name, []).append((block["design"], corner, digest(text)))
    for library, owners in libraries.items():
        designs = {owner for owner, _, _ in owners}
        if len(designs) > 1:
            compared += 1
            if len({text for _, _, text in owners}) > 1:
                misses.add(f"Liberty library {library} of {pair} has one name and differs")
    for name, owners in cells.items():
        designs = {owner for owner, _, _ in owners}
        if len(designs) > 1:
            compared += 1
            for corner in CORNERS:
                texts = {text for owner, where, text in owners if where == corner}
                if len(texts) > 1:
                    misses.add(f"Liberty cell {name} of {pair} has one name and differs at {corner}")
    for corner in CORNERS:
        if corner in first["liberty"] and corner in second["liberty"]:
            if first["liberty"][corner][1] != second["liberty"][corner][1]:
                misses.add(f"the {corner} timing views of {pair} differ in their conditions: "
                           f"{first['liberty'][corner][1]} against {second['liberty'][corner][1]}")

    # LEF definitions
    for key in sorted(set(first["lef"]) & set(second["lef"])):
        compared += 1
        if first["lef"][key] != second["lef"][key]:
            misses.add(f"LEF {key[0]} {key[1]} of {pair} has one name and differs")

    # Verilog modules, over both netlists of each block
    modules_a = {}
    modules_b = {}
    for target, block in ((modules_a, first), (modules_b, second)):
        for modules in block["verilog"].values():
            target.update({name: text for name, text in modules.items()})
    for name in sorted(set(modules_a) & set(modules_b)):
        compared += 1
        texts_a = {digest(m[name]) for m in first["verilog"].values() if name in m}
        texts_b = {digest(m[name]) for m in second["verilog"].values() if name in m}
        if texts_a != texts_b:
            misses.add(f"Verilog module {name} of {pair} has one name and differs")

    # GDS
    if "gds_cells" in first and "gds_cells" in second:
        if first["gds_dbu"] != second["gds_dbu"]:
            misses.add(f"the layouts of {pair} have database units of {first['gds_dbu']} and "
                       f"{second['gds_dbu']} um")
        compared += 1
        if first["gds_libname"] == second["gds_libname"]:
            misses.add(f"the layouts of {pair} both carry the GDS library name {first['gds_libname']}")
        shared = sorted(set(first["gds_cells"]) & set(second["gds_cells"]))
        compared += len(shared)
        differ = [name for name in shared if first["gds_cells"][name] != second["gds_cells"][name]]
        for name in differ:
            misses.add(f"GDS structure {name} of {pair} has one name and differs")
        print(f"library: {pair}: {len(shared)} GDS structures of one name, {len(shared) - len(differ)} of them "
              f"equal; {len(first['gds_cells']) - len(shared)} only in {a}, "
              f"{len(second['gds_cells']) - len(shared)} only in {b}")
    return compared


def check_names(block, others, misses):
    """A block's views must not name another block."""
    design = block["design"]
    count = 0
    for suffix, text in block["text"].items():
        tokens = set(IDENTIFIER.findall(text))
        count += 1
        for other in others:
            if other in tokens:
                line = next(number for number, line in enumerate(text.split("\n"), 1)
                            if other in IDENTIFIER.findall(line))
                misses.add(f"{design}{suffix} names {other} (line {line})")
    if "gds_cells" in block:
        count += 1
        for other in others:
            if other in block["gds_cells"]:
                misses.add(f"{design}{GDS_VIEW} holds a structure named {other}")
            if block["gds_libname"] == other:
                misses.add(f"{design}{GDS_VIEW} carries the GDS library name {other}")
            for cell, text in sorted(block["gds_texts"]):
                if other in IDENTIFIER.findall(text):
                    misses.add(f"{design}{GDS_VIEW} has the text '{text}' in {cell}, which names {other}")
    return count


# One layout

def write_layout(blocks, path, misses):
    """Read every block's GDS into one layout, place each block side by side under one top, check, write."""
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for block in blocks:
        layout.read(view_path(block["folder"], block["design"], GDS_VIEW), options)
    names = "_".join(block["design"] for block in blocks)
    top = layout.create_cell(f"{names}_library")
    x = 0
    gap = int(round(20 / layout.dbu))
    for block in blocks:
        cell = layout.cell(block["design"])
        if cell is None:
            misses.add(f"the joint layout has no structure {block['design']}")
            continue
        box = cell.bbox()
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x - box.left, -box.bottom))))
        x += box.width() + gap
    for block in blocks:
        differ = [name for name, value in block["gds_cells"].items()
                  if layout.cell(name) is None or cell_digest(layout, layout.cell(name)) != value]
        for name in differ:
            misses.add(f"the joint layout's structure {name} differs from that of {block['design']}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top.name]:
        misses.add(f"the joint layout has the top structures {tops}, not {top.name} alone")
    layout.write(path)
    print(f"library: one layout of {len(list(layout.each_cell()))} structures, {len(blocks)} blocks under "
          f"{top.name}, written to {path}")


# The sector netlist for the joint timing run

def lef_pins(text):
    """(name, direction, use) of each pin of the abstract."""
    pins = []
    name = None
    direction = use = None
    for line in strip_comments(text, "hash").split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif name and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif name and words == ["END", name]:
            pins.append((name, direction, use))
            name = None
    return pins


def write_sector(blocks, path):
    ports = []
    body = []
    for block in blocks:
        design = block["design"]
        buses = {}
        for name, direction, use in lef_pins(block["text"][".lef"]):
            if use in ("POWER", "GROUND"):
                continue
            kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)
            if kind is None:
                raise ValueError(f"{design}: pin {name} has no direction")
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            entry = buses.setdefault(base, [kind, set()])
            if bit is not None:
                entry[1].add(bit)
        connections = []
        for base, (kind, bits) in sorted(buses.items()):
            port = f"{design}__{base}"
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            ports.append(f"  {kind} {width}{port};")
            connections.append(f"    .{base}({port})")
        body.append(f"  {design} u_{design} (\n" + ",\n".join(connections) + "\n  );")
    names = [line.split()[-1].rstrip(";") for line in ports]
    text = ("// Sector netlist for the joint timing run of the blocks' views, written by scripts/check_library.py\n"
            f"module sector ({', '.join(names)});\n"
            + "\n".join(ports) + "\n" + "\n".join(body) + "\nendmodule\n")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"library: sector netlist of {len(blocks)} blocks and {len(names)} ports written to {path}")


# The joint timing run against each block alone

TIMING_LINE = re.compile(r"^library-timing: (\w+) clock (\S+) (setup|hold) slack (\S+) endpoints (\d+)$")
INSTANCE_LINE = re.compile(r"^library-timing: (\w+) instance (\S+) master (\S+) liberty (\S+)$")
PERIOD_LINE = re.compile(r"^library-timing: (\w+) (\S+) clk_core (\S+) ps hclk (\S+) ps$")


def read_timing(path, misses):
    figures = {}
    instances = {}
    periods = {}
    corner = None
    try:
        text = read_text(path)
    except OSError as error:
        misses.add(f"can't read the timing log {path}: {error}")
        return None, {}, {}, {}
    for line in text.split("\n"):
        if line.startswith("library-timing:"):
            match = TIMING_LINE.match(line)
            found = INSTANCE_LINE.match(line)
            period = PERIOD_LINE.match(line)
            if match:
                corner = match.group(1)
                figures[(match.group(2), match.group(3))] = (match.group(4), int(match.group(5)))
            elif found:
                corner = found.group(1)
                instances[found.group(2)] = (found.group(3), found.group(4))
            elif period:
                corner = period.group(1)
                periods[period.group(2)] = (period.group(3), period.group(4))
            elif line.strip() != "library-timing: done":
                misses.add(f"{path}: unparsed line '{line}'")
    if "library-timing: done" not in text:
        misses.add(f"{path}: the timing run did not finish")
    return corner, figures, instances, periods


def check_timing(designs, joint_logs, alone_logs, misses):
    """Each block's figures in the joint run equal its figures alone, per corner, clock and check."""
    for corner, joint in joint_logs.items():
        found_corner, figures, instances, periods = read_timing(joint, misses)
        if found_corner not in (None, corner):
            misses.add(f"{joint} reports the corner {found_corner}, not {corner}")
        for design in designs:
            expected = (design, f"{design}_{corner}")
            if instances.get(f"u_{design}") != expected:
                misses.add(f"at {corner} the instance u_{design} binds to {instances.get(f'u_{design}')}, "
                           f"not the cell {design} of the library {design}_{corner}")
            _, alone, _, alone_periods = read_timing(alone_logs[(corner, design)], misses)
            if design not in periods or periods.get(design) != alone_periods.get(design):
                misses.add(f"at {corner} the clock periods of {design} are {periods.get(design)} beside the other "
                           f"blocks and {alone_periods.get(design)} alone")
            else:
                print(f"library: {corner} {design} clocked at clk_core {periods[design][0]} ps and hclk "
                      f"{periods[design][1]} ps")
            # One design's name can begin another's (rid, rid_950mhz), so the clocks are matched whole.
            clocks = {f"{design}_clk_core", f"{design}_hclk"}
            own = {key: value for key, value in figures.items() if key[0] in clocks}
            if not alone:
                misses.add(f"at {corner} {design} alone reports no clock")
            for key in sorted(set(own) | set(alone)):
                if own.get(key) != alone.get(key):
                    misses.add(f"at {corner} {key[1]} of {key[0]} is {own.get(key)} beside the other blocks "
                               f"and {alone.get(key)} alone")
                elif own[key][1] == 0:
                    misses.add(f"at {corner} {key[1]} of {key[0]} has no constrained endpoint")
            for (clock, check), (slack, endpoints) in sorted(own.items()):
                print(f"library: {corner} {clock} {check} slack {slack} ps over {endpoints} endpoints, "
                      f"the same beside the other blocks as alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("blocks", nargs="+", metavar="DESIGN=FOLDER", help="a block's name and its views' folder")
    parser.add_argument("--layout", help="write both GDS files into one layout at this path")
    parser.add_argument("--sector", help="write into this folder the sector netlist of all blocks (joint.v) and "
                        "of each block alone (DESIGN.v)")
    parser.add_argument("--timing", nargs="+", metavar="CORNER:KIND:LOG",
                        help="timing logs: KIND is 'joint' or a block's name, for that block alone")
    args = parser.parse_args()

    misses = Misses()
    blocks = []
    for item in args.blocks:
        design, sep, folder = item.partition("=")
        if not sep or not design:
            parser.error(f"'{item}' is not DESIGN=FOLDER")
        blocks.append(read_block(design, folder, misses))
    if len(blocks) < 2:
        parser.error("one library needs two blocks at least")
    designs = [block["design"] for block in blocks]

    compared = 0
    for block in blocks:
        check_own(block, misses)
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            compared += check_pair(first, second, misses)
    scanned = 0
    for block in blocks:
        scanned += check_names(block, [d for d in designs if d != block["design"]], misses)
    print(f"library: {compared} names shared between {', '.join(designs)} compared, {scanned} views searched for "
          f"another block's name")

    if args.layout and not misses.lines:
        write_layout(blocks, args.layout, misses)
    if args.sector:
        try:
            os.makedirs(args.sector, exist_ok=True)
            write_sector(blocks, os.path.join(args.sector, "joint.v"))
            for block in blocks:
                write_sector([block], os.path.join(args.sector, f"{block['design']}.v"))
        except (KeyError, ValueError) as error:
            misses.add(f"can't write the sector netlist: {error}")
    if args.timing:
        joint = {}
        alone = {}
        for item in args.timing:
            corner, kind, log = item.split(":", 2)
            if kind == "joint":
                joint[corner] = log
            else:
                alone[(corner, kind)] = log
        for corner in CORNERS:
            if corner not in joint:
                misses.add(f"no joint timing run at {corner}")
            for design in designs:
                if (corner, design) not in alone:
                    misses.add(f"no timing run of {design} alone at {corner}")
        if not misses.lines:
            check_timing(designs, joint, alone, misses)

    if misses.lines:
        print(f"LIBRARY FAIL: {len(misses.lines)} misses in the views of {', '.join(designs)}")
        return 1
    print(f"LIBRARY PASS: the views of {', '.join(designs)} stand in one library")
    return 0


if __name__ == "__main__":
    sys.exit(main())
