#!/usr/bin/env python3
"""Splice the changed nets' new wiring into the edited layout."""
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def read_nets(path):
    """Return the DEF's lines and, for each net of its NETS section, the span of its entry."""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            spans[name] = (start, number + 1)
            name = None
    if not inside:
        sys.exit(f"splice: {path} has no NETS section")
    return lines, spans


def connections(entry):
    """Return the net's pins, from the part of its entry ahead of the wiring."""
    text = "".join(entry).split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    print(f"splice: {len(changed)} changed nets")

    edited, edited_spans = read_nets(args.edited)
    routed, routed_spans = read_nets(args.routed)

    # Take each changed net's entry from the routing session, with the same pins
    replacement = {}
    for name in changed:
        if name not in edited_spans or name not in routed_spans:
            sys.exit(f"splice: net {name} is missing from a DEF")
        old = edited[slice(*edited_spans[name])]
        new = routed[slice(*routed_spans[name])]
        if connections(old) != connections(new):
            sys.exit(f"splice: net {name} has other pins in the routing session")
        if "+ ROUTED" not in "".join(new):
            sys.exit(f"splice: net {name} was not routed")
        replacement[edited_spans[name][0]] = (edited_spans[name][1], new)
        print(f"splice: {name}: {len(new)} lines")

    # Write the edit with the new entries in place
    output = []
    number = 0
    while number < len(edited):
        if number in replacement:
            end, new = replacement[number]
            output.extend(new)
            number = end
        else:
            output.append(edited[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
