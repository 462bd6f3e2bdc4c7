#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

top=$1
synth_dir=$2
netlist=$3
work=$(realpath -m "$4")
shift 4
dropped=("$@")

# Inputs lie one folder below the real working folder, since eqcheck refuses links and inputs beside its job.
rm -rf "$work"
mkdir -p "$work/in"
mapfile -t libraries < "$synth_dir/liberty.txt"

echo "equiv: writing the reference from rtl/"
ref_flags=()
for library in "${libraries[@]}"; do
    ref_flags+=(--lib "$library")
done
for port in "${dropped[@]}"; do
    ref_flags+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${ref_flags[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" rtl/*.sv

# Ports that the RTL ties off and the layout rewires, such as scan_out, become plain wires of the netlist.
echo "equiv: copying $netlist"
python3 - "$top" "$netlist" "$work/in/netlist.v" "${dropped[@]}" <<'PYTHON'
import re
import sys

top, source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in head.group(1).split(",") if name.strip() != port]
    text = text[:head.start(1)] + ", ".join(names) + text[head.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, 1)
    if count != 1:
        sys.exit(f"equiv: no output {port} in {source}")
open(target, "w").write(text)
PYTHON
cp -r "$synth_dir/stages" "$work/in/stages"

listed=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${listed%, }|" -e "s|@TOP@|$top|" "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"

echo "equiv: proving the netlist against the reference"
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -m1 "Verdict:" "$work/eqcheck.log" || tail -5 "$work/eqcheck.log"
echo "equiv: eqcheck exit $status"
exit $status
