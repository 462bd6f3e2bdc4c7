#!/usr/bin/env python3
# Layout part of the power intent

import argparse
import sys

# Commands that OpenROAD's UPF reader takes
# It refuses -include_scope, and takes a domain without elements for the top scope instead.
LAYOUT_COMMANDS = ("create_power_domain", "create_logic_port", "create_power_switch", "set_isolation",
                   "use_interface_cell", "set_level_shifter", "set_domain_area")


def fail(text):
    print(f"upf_layout: FAIL {text}")
    sys.exit(1)


# Gather each command's lines, with the label comment that opens its group
def read_commands(path):
    commands = []
    label = ""
    lines = []
    with open(path) as stream:
        for text in stream.read().splitlines():
            if lines:
                lines.append(text)
            elif not text.strip():
                label = ""
                continue
            elif text.startswith("#"):
                label = label or text
                continue
            else:
                lines = [text]
            if not text.endswith("\\"):
                commands.append((label, lines))
                lines = []
    if lines:
        fail(f"{path} ends inside a continued command")
    return commands


def main():
    parser = argparse.ArgumentParser(description="Write the domains and isolation of a UPF file for the layout.")
    parser.add_argument("upf", help="hand-off power intent")
    parser.add_argument("out", help="layout part to write")
    args = parser.parse_args()

    kept = []
    skipped = {}
    for label, command in read_commands(args.upf):
        name = command[0].split()[0]
        if name in LAYOUT_COMMANDS:
            kept.append((label, [line.replace(" -include_scope", "") for line in command]))
        else:
            skipped[name] = skipped.get(name, 0) + 1
    for required in ("create_power_domain", "set_isolation"):
        if not any(command[0].split()[0] == required for _, command in kept):
            fail(f"{args.upf} has no {required}")

    # Write each group under its label
    lines = ["# Belfort-RID power domains and isolation, for the layout", "",
             "# Written from upf/rid.upf, which also holds the supplies and the power states. Edit that file, not this one.", ""]
    last = None
    for label, command in kept:
        if label != last and label:
            if last is not None:
                lines.append("")
            lines.append(label)
        last = label
        lines.extend(command)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    left = ", ".join(f"{name} ({count})" for name, count in sorted(skipped.items()))
    print(f"upf_layout: {len(kept)} commands written to {args.out}, left out {left}")


if __name__ == "__main__":
    main()
