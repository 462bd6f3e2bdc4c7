#!/usr/bin/env python3
"""Start of an engineering change against its digests"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([0-9a-f]{64}) [ *](\S.*)$")


def fail(message):
    print(f"START FAIL: {message}")
    sys.exit(1)


def read_digests(path):
    """Return [(digest, name)] from a file in sha256sum's format."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    digests = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path} line {number} is not a digest and a path: {line!r}")
        digests.append((match.group(1), match.group(2)))
    if not digests:
        fail(f"{path} names no file")
    return digests


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", type=Path, default=Path("eco/start.sha256"))
    parser.add_argument("--folder", type=Path, default=Path("build/rid/flow/results/asap7/rid/base"),
                        help="folder of the start, to which the digests' paths are relative")
    args = parser.parse_args()

    # Read the expected digests
    digests = read_digests(args.digests)
    print(f"start: {len(digests)} files in {args.digests}, looked for in {args.folder}")

    # Hash each file of the start
    failures = []
    for expected, name in digests:
        path = args.folder / name
        if not path.is_file():
            print(f"  FAIL  {name}: missing")
            failures.append(f"{name} missing")
            continue
        found = sha256(path)
        if found == expected:
            print(f"  PASS  {name}: {found[:16]}, {path.stat().st_size} bytes")
        else:
            print(f"  FAIL  {name}: {found[:16]}, expected {expected[:16]}")
            failures.append(f"{name} differs")

    if failures:
        fail(", ".join(failures))
    print(f"START PASS: {len(digests)} files equal their digests")


if __name__ == "__main__":
    main()
