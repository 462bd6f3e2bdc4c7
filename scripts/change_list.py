#!/usr/bin/env python3
"""Change list of the metal-only change."""
import argparse
import csv
import re
import sys

SECTION = re.compile(r"^(NETS|COMPONENTS) (\d+) ;")
ENTRY = re.compile(r"^\s*- (\S+)")


def read_def(path):
    """Return the components' masters and each net's entry text."""
    masters = {}
    nets = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = SECTION.match(line)
            if match:
                section = match.group(1)
                continue
            if section and line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "NETS":
                match = ENTRY.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    lines = []
                lines.append(line)
                if name and line.rstrip().endswith(";"):
                    nets[name] = "".join(lines)
                    name = None
    if not nets or not masters:
        sys.exit(f"change list: {path} has no nets or components")
    return masters, nets


def pins(entry):
    text = entry.split("+ ROUTED")[0].split("+ USE")[0]
    return [pin.replace("\\", "") for pin in re.findall(r"\( (\S+ \S+) \)", text)]


def shapes(entry):
    """Return the wires, vias and patches of a net as a set of tuples."""
    found = set()
    parts = entry.split("+ ROUTED", 1)
    if len(parts) < 2:
        return found
    for statement in re.split(r"\bNEW\b", parts[1]):
        statement = statement.strip().rstrip(";").strip()
        match = re.match(r"(M\d+)\s+(.*)", statement)
        if not match:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        x, y = int(points[0][0]), int(points[0][1])
        rect = re.search(r"RECT\s*\(\s*(\S+) (\S+) (\S+) (\S+)\s*\)", rest)
        via = re.search(r"\)\s+(VIA\w+)", rest)
        if rect:
            found.add(("patch", layer, x, y) + tuple(int(value) for value in rect.groups()))
        elif len(points) > 1:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            found.add(("wire", layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
            x, y = x2, y2
        if via:
            found.add(("via", via.group(1), x, y))
    return found


def layer_names(found):
    """Name the layers of wires and patches, and of vias their cut layer and both metals (VIA23: V2, M2, M3)."""
    names = set()
    for shape in found:
        if shape[0] == "via":
            names |= {"V" + shape[1][3], "M" + shape[1][3], "M" + shape[1][4]}
        else:
            names.add(shape[1])
    return sorted(names, key=lambda name: (name[0] == "V", int(name[1:])))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="pins joined by the edit (changes.tsv)")
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--final", required=True, help="routed DEF of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changes) as handle:
        joins = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not joins:
        sys.exit("change list: no pins joined")
    print(f"change list: {len(joins)} pins")
    start_masters, start_nets = read_def(args.start)
    final_masters, final_nets = read_def(args.final)

    # Spares used
    spares = {}
    for join in joins:
        instance = join["instance"]
        if instance.startswith("spare_"):
            group = "_".join(instance.split("_")[:4])
            spares.setdefault(instance, (group, join["cell"], []))[2].append(join["pin"])
    spare_rows = [[f"``{group}``", f"``{cell}``", f"``{instance}``", ", ".join(pins_used)]
                  for instance, (group, cell, pins_used) in sorted(spares.items())]

    # Pins cut and joined
    pin_rows = []
    for join in joins:
        before = join["from"]
        kind = "tie" if before.endswith("_tie") else ("open" if before == "-" else "net")
        pin_rows.append([f"``{join['instance']}/{join['pin']}``",
                         "open" if before == "-" else f"``{before}`` ({kind})",
                         "open" if join["to"] == "-" else f"``{join['to']}``"])

    # Nets made or changed, with the layers their wiring gained and lost
    names = sorted({join["from"] for join in joins} | {join["to"] for join in joins} - {"-"})
    names = [name for name in names if name != "-"]
    net_rows = []
    touched = set()
    for name in names:
        old_entry = start_nets.get(name, "")
        new_entry = final_nets.get(name)
        if new_entry is None:
            sys.exit(f"change list: net {name} is missing from the change's DEF")
        old_pins = set(pins(old_entry))
        new_pins = set(pins(new_entry))
        old_shapes = shapes(old_entry)
        new_shapes = shapes(new_entry)
        removed = old_shapes - new_shapes
        added = new_shapes - old_shapes
        touched |= set(layer_names(removed)) | set(layer_names(added))
        if not old_entry:
            state = "made"
        elif removed:
            state = f"routed again ({len(old_shapes & new_shapes)} of {len(old_shapes)} shapes recur)"
        else:
            state = "wiring kept, branches added"
        net_rows.append([f"``{name}``", state,
                         ", ".join(f"``{pin.replace(' ', '/')}``" for pin in sorted(new_pins - old_pins)) or "none",
                         ", ".join(f"``{pin.replace(' ', '/')}``" for pin in sorted(old_pins - new_pins)) or "none",
                         " ".join(layer_names(added)) or "none", " ".join(layer_names(removed)) or "none"])
    print(f"change list: {len(net_rows)} nets, layers touched {' '.join(sorted(touched))}")

    # Ports whose driving cell now takes a changed net
    driver_of = {}
    for name, entry in final_nets.items():
        found = pins(entry)
        ports = [pin.split()[1] for pin in found if pin.startswith("PIN ")]
        for port in ports:
            for pin in found:
                instance = pin.split()[0]
                if instance != "PIN":
                    driver_of[port] = instance
    port_rows = []
    for port, instance in sorted(driver_of.items()):
        for name in names:
            if name != port and any(pin.split()[0] == instance for pin in pins(final_nets[name])):
                port_rows.append([f"``{port}``", f"``{instance}`` (``{final_masters[instance]}``)",
                                  f"``{name}``"])
    if start_masters != final_masters:
        sys.exit("change list: the components differ from the start")

    with open(args.out, "w") as handle:
        handle.write(".. Generated by make eco-change-list-update (scripts/change_list.py) from the change's routed\n"
                     ".. DEF and rid's. Edit the layout stage, not this file.\n\n")
        handle.write("Spares used\n~~~~~~~~~~~\n\n")
        handle.write(table(["Group", "Cell", "Instance", "Pins used"], spare_rows) + "\n")
        handle.write("Pins cut and joined\n~~~~~~~~~~~~~~~~~~~\n\n")
        handle.write(table(["Pin", "From", "To"], pin_rows) + "\n")
        handle.write("Nets made or changed\n~~~~~~~~~~~~~~~~~~~~\n\n")
        handle.write(table(["Net", "Wiring", "Pins gained", "Pins lost", "Layers added", "Layers removed"],
                           net_rows) + "\n")
        handle.write("Ports touched\n~~~~~~~~~~~~~\n\n")
        handle.write(table(["Port", "Driving cell", "Its input net, changed"], port_rows) + "\n")
        handle.write(f"The change touches {', '.join(sorted(touched, key=lambda name: (name[0] == 'V', int(name[1:]))))}"
                     " and no other layer. Every component stands as in rid's database.\n")
    print(f"change list: wrote {args.out}")


if __name__ == "__main__":
    main()
