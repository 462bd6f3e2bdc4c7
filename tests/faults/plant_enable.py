#!/usr/bin/env python3
"""Load enable that misses a needed load"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", type=Path, default=Path("build/rid_lp/src"), help="rid_lp's patched copy")
    parser.add_argument("--unit", default="rid_detector")
    parser.add_argument("--register", default="thresh_bank")
    parser.add_argument("--condition", default="win_done",
                        help="the only condition that loads the register after the fault")
    args = parser.parse_args()

    # Bring the copy up to date first, so that the check's own make call keeps the fault
    print(f"enable fault: bringing {args.sources} up to date")
    subprocess.run(["make", "--no-print-directory", "DESIGN=rid_lp", "lp-sources"], check=True)

    # Find the register's load
    path = args.sources / "rtl" / f"{args.unit}.sv"
    if not path.is_file():
        sys.exit(f"enable fault: no {path}")
    text = path.read_text()
    load = re.compile(r"^( *)(" + re.escape(args.register) + r"\b[^;<]*<=[^;]*;)\n", re.MULTILINE)
    match = load.search(text)
    if not match:
        sys.exit(f"enable fault: no load of {args.register} in {path}")

    # Load it only under the condition, so that the first window after power-up keeps a stale value
    indent, statement = match.group(1), match.group(2)
    guarded = (f"{indent}if ({args.condition}) begin\n{indent}  {statement}\n{indent}end\n")
    path.write_text(text[:match.start()] + guarded + text[match.end():])
    print(f"enable fault: {args.unit}.{args.register} now loads only when {args.condition}, written to {path}")


if __name__ == "__main__":
    main()
