#!/usr/bin/env python3
"""Sign-off configuration of a change against its design's"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

# The layout's own entries, which a change replaces
EXEMPT = ["design", "files", "fault"]


def fail(message):
    print(f"CONFIG FAIL: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {path}: {error}")


def is_table_array(value):
    return isinstance(value, list) and value != [] and all(isinstance(item, dict) for item in value)


def label(item):
    """Short name of an array element, for the printout."""
    if "name" in item:
        text = str(item["name"])
        if "modes" in item:
            text += " (" + ", ".join(item["modes"]) + ")"
        return text
    if "what" in item:
        return f"{item['what']} {', '.join(item.get('names', []))}"
    if "scheme" in item:
        return f"{item['scheme']} from {', '.join(item.get('from', []))}"
    if "figure" in item:
        return str(item["figure"])
    return ", ".join(str(value) for value in item.values())[:60]


def entries(table, prefix=""):
    """Flatten a configuration into its entries: each key of a table, each element of an array of tables."""
    for key, value in table.items():
        path = f"{prefix}{key}"
        if isinstance(value, dict):
            yield from entries(value, path + ".")
        else:
            yield path, value


def show(value):
    return json.dumps(value, sort_keys=True)


def compare_array(path, reference, checked):
    """Each element of reference must be in checked, in the same order, since the first match wins."""
    problems = []
    carried = 0
    position = 0
    for item in reference:
        found = next((index for index in range(position, len(checked)) if checked[index] == item), None)
        if found is not None:
            carried += 1
            position = found + 1
            continue
        if item in checked:
            problems.append(f"{path} {label(item)} is out of order")
            continue
        alike = [other for other in checked if label(other) == label(item)]
        if alike:
            keys = sorted(set(item) | set(alike[0]))
            changed = [f"{key} {show(item.get(key))} -> {show(alike[0].get(key))}"
                       for key in keys if item.get(key) != alike[0].get(key)]
            problems.append(f"{path} {label(item)} changed: {'; '.join(changed)}")
        else:
            problems.append(f"{path} {label(item)} is missing")
    added = [other for other in checked if other not in reference]
    return carried, problems, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, default=Path("signoff/rid.toml"), help="the design's configuration")
    parser.add_argument("--config", type=Path, default=Path("signoff/rid_eco1.toml"), help="the configuration checked")
    parser.add_argument("--exempt", nargs="*", default=[], metavar="KEY",
                        help="more top-level entries of the reference that the checked design replaces")
    parser.add_argument("--own", nargs="*", default=[], metavar="ARRAY.KEY",
                        help="keys of array elements that each design sets for itself, such as mode.sdc")
    args = parser.parse_args()
    exempt = EXEMPT + args.exempt

    # Read both
    print(f"config: reading {args.reference} and {args.config}")
    reference = load(args.reference)
    checked = load(args.config)
    print(f"config: the layout's own entries are left out: {', '.join(exempt)}")

    # Drop the keys that each design sets for itself
    for own in args.own:
        array, _, key = own.partition(".")
        print(f"config: {key} of each {array} is the design's own")
        for config in (reference, checked):
            for item in config.get(array, []):
                item.pop(key, None)

    # Compare entry by entry
    checked_entries = dict(entries({key: value for key, value in checked.items() if key not in exempt}))
    total = 0
    carried = 0
    problems = []
    for path, value in entries({key: value for key, value in reference.items() if key not in exempt}):
        other = checked_entries.pop(path, None)
        if is_table_array(value):
            total += len(value)
            if other is None:
                problems += [f"{path} {label(item)} is missing" for item in value]
                print(f"  FAIL  {path}: none of {len(value)}")
                continue
            if not is_table_array(other):
                problems.append(f"{path} is not an array of tables")
                print(f"  FAIL  {path}: not an array of tables")
                continue
            count, found, added = compare_array(path, value, other)
            carried += count
            problems += found
            print(f"  {'PASS' if not found else 'FAIL'}  {path}: {count} of {len(value)} equal"
                  + (f", {len(added)} more in {args.config.name}" if added else ""))
            for item in added:
                print(f"        added {path} {label(item)}")
            continue
        total += 1
        if other == value:
            carried += 1
            print(f"  PASS  {path}")
        elif other is None:
            problems.append(f"{path} is missing")
            print(f"  FAIL  {path}: missing")
        else:
            problems.append(f"{path} changed: {show(value)} -> {show(other)}")
            print(f"  FAIL  {path}: {show(value)} -> {show(other)}")

    # Entries of the change alone
    alone = sorted({path.split(".")[0] for path in checked_entries})
    if alone:
        print(f"config: only in {args.config.name}: {', '.join(alone)}")

    for problem in problems:
        print(f"config: {problem}")
    if total == 0:
        fail(f"{args.reference} has no entry to carry over")
    if problems:
        fail(f"{len(problems)} of {total} entries of {args.reference.stem} not carried over to {args.config}")
    print(f"CONFIG PASS: {total} entries of {args.reference.stem} carried over")


if __name__ == "__main__":
    main()
