#!/usr/bin/env python3
"""Copy a GDS file with another library name.

The layout flow writes every GDS file with the library name LIB. A block whose layout stands beside another's in
one library takes its own name instead. Every record but LIBNAME is copied byte for byte, which the script checks
by reading both files again.
"""

import argparse
import sys

LIBNAME = 0x02
ASCII = 0x06


def records(data, path):
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: a record is cut off at byte {index}")
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {index} does not fit")
        yield data[index:index + length]
        index += length
        if data[index - length + 2] == 0x04:  # ENDLIB; what follows is padding
            break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", required=True, help="the library name to write")
    args = parser.parse_args()

    name = args.name.encode("ascii")
    if len(name) % 2:
        name += b"\0"
    with open(args.source, "rb") as handle:
        data = handle.read()
    out = []
    renamed = 0
    for record in records(data, args.source):
        if record[2] == LIBNAME:
            if record[3] != ASCII:
                raise ValueError(f"{args.source}: LIBNAME is not a string")
            old = record[4:].rstrip(b"\0").decode("ascii")
            record = (len(name) + 4).to_bytes(2, "big") + bytes([LIBNAME, ASCII]) + name
            renamed += 1
        out.append(record)
    if renamed != 1:
        print(f"gds_libname: {args.source} has {renamed} LIBNAME records, not one", file=sys.stderr)
        return 1
    result = b"".join(out)
    with open(args.target, "wb") as handle:
        handle.write(result)

    # Check: the same records but LIBNAME, which now holds the name
    before = [r for r in records(data, args.source) if r[2] != LIBNAME]
    after = list(records(result, args.target))
    names = [r[4:].rstrip(b"\0").decode("ascii") for r in after if r[2] == LIBNAME]
    if before != [r for r in after if r[2] != LIBNAME] or names != [args.name]:
        print(f"gds_libname: {args.target} is not {args.source} with only its library name changed", file=sys.stderr)
        return 1
    print(f"gds_libname: {args.target} is {args.source} with the library name {args.name} for {old}, "
          f"{len(after)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
