#!/bin/bash
# Testbench at other column counts

set -euo pipefail

cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
cells="${FLOW_HOME:?FLOW_HOME must name the flow folder}/platforms/asap7/verilog/stdcell"

# Read the design and bench from design.json
read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print('\n'.join($1))"
}
mapfile -t rtl_files < <(read_design "d['files']")
mapfile -t bench_files < <(read_design "d['bench']['files']")
mapfile -t runs < <(read_design "d['bench']['plusargs']")
bench_top=$(read_design "[d['bench']['top']]")
period=$(read_design "[str(d['clocks'][0]['period_ns'])]")
models=(tb/models/*.sv)

# Take every allowed column count but the one that rid.sv sets
built=$(sed -nE 's/.*parameter[[:space:]]+(int[[:space:]]+)?COLUMNS[[:space:]]*=[[:space:]]*([0-9]+).*/\2/p' rtl/rid.sv | head -n 1)
columns_list=${COLUMNS_LIST:-$(for value in 8 16 24; do [ "$value" = "$built" ] || echo "$value"; done)}
echo "rid.sv sets COLUMNS to ${built:-nothing}; running the bench at" $columns_list

failed=0
for columns in $columns_list; do
  work=build/columns/c$columns
  echo "columns $columns: copying the RTL to $work"
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # Copy the RTL with another default for COLUMNS
  copies=()
  for file in "${rtl_files[@]}"; do
    copy="$work/rtl/$(basename "$file")"
    sed -E "s/(parameter[[:space:]]+(int[[:space:]]+)?COLUMNS[[:space:]]*=[[:space:]]*)[0-9]+/\1$columns/" "$file" > "$copy"
    copies+=("$copy")
  done
  if ! grep -Eq "COLUMNS[[:space:]]*=[[:space:]]*$columns\b" "$work/rtl/rid.sv"; then
    echo "columns $columns: FAIL, no COLUMNS default found in rid.sv"
    failed=1
    continue
  fi

  # Build the bench
  echo "columns $columns: building the bench"
  if ! verilator --cc --main --exe --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      --output-groups "$jobs" --output-split-cfuncs 1000 --prefix Vbench -o bench \
      --Mdir "$work/obj" --top-module "$bench_top" \
      "${copies[@]}" "${models[@]}" \
      "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${bench_files[@]}" > "$work/build.log" 2>&1 \
    || ! make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
    echo "columns $columns: FAIL, the bench does not build (see $work/build.log)"
    failed=1
    continue
  fi

  # Run every entry of the bench
  index=0
  for run in "${runs[@]}"; do
    index=$((index + 1))
    log="$work/run$index.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$work/obj/bench" $run "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] \
        && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log" \
        && grep -q "^COLUMNS $columns:" "$log"; then
      printf 'columns %s: pass %-60s %5.1f s\n' "$columns" "$run" "$seconds"
    else
      printf 'columns %s: FAIL %-60s (see %s)\n' "$columns" "$run" "$log"
      grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -n 5 || true
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "column runs FAILED"
  exit 1
fi
echo "column runs passed"
