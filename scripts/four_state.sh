#!/usr/bin/env bash
# =============================================================================
# four_state.sh    Unknown control outputs after reset, in Icarus
# =============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

work=build/four_state
reset_cycles=${FOUR_STATE_RESET:-16}
cycles=${FOUR_STATE_CYCLES:-1000}
case_name=${FOUR_STATE_CASE:-phases}
limit=${FOUR_STATE_TIMEOUT:-120}

fail() {
  echo "ERROR $*" >&2
  echo "FOUR STATE FAIL"
  exit 1
}

# Inputs
for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ $reset_cycles =~ ^[0-9]+$ ]] || fail "FOUR_STATE_RESET=$reset_cycles is not a cycle count"
[[ $cycles =~ ^[0-9]+$ ]] || fail "FOUR_STATE_CYCLES=$cycles is not a cycle count"
for file in designs/pge_top.json tests/four_state_tb.sv tests/models/ICGx1_ASAP7_75t_L.v \
            "tests/cases/$case_name.ingest.hex" "tests/cases/$case_name.query.hex"; do
  [[ -f $file ]] || fail "$file is missing"
done
mapfile -t sources < <(python3 -c 'import json; print(*json.load(open("designs/pge_top.json"))["files"], sep="\n")')
[[ ${#sources[@]} -gt 0 ]] || fail "no sources in designs/pge_top.json"
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done

rm -rf "$work"
mkdir -p "$work/models"

# The kit's SRAM model ORs a write into the old word, and Icarus cannot parse
# its specify block (an edge-sensitive full path), so a copy is fixed and
# stripped of that block.
for size in 256x128 256x64; do
  kit_model="$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v"
  [[ -f $kit_model ]] || fail "$kit_model is missing"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$work/models/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/fakeram_$size.v" ||
    fail "write fix not applied to fakeram_$size.v"
done
models=("$work"/models/fakeram_256x128.v "$work"/models/fakeram_256x64.v
        tests/models/ICGx1_ASAP7_75t_L.v)

# Design as Icarus reads it
if timeout "$limit" iverilog -g2012 -o "$work/rtl_probe.vvp" -s pge_top \
     "${sources[@]}" "${models[@]}" > "$work/rtl_probe.log" 2>&1; then
  echo "input                    RTL of designs/pge_top.json"
  design=("${sources[@]}")
else
  echo "Icarus cannot read the RTL:"
  grep -E 'error|assert|Abort|Segmentation|sorry' "$work/rtl_probe.log" |
    grep -v 'constant selects in always_\* processes' | sed 's/^/  /' || true
  echo "input                    RTL written by Yosys (read_slang, proc)"

  # Hierarchy is kept for the partition references of the testbench
  timeout "$limit" yosys -q -l "$work/yosys.log" -p "
    read_verilog -lib ${models[*]}
    read_slang --keep-hierarchy --top pge_top ${sources[*]}
    hierarchy -check -top pge_top
    proc
    write_verilog -noattr $work/pge_top_rtl.v" > /dev/null 2>&1 ||
    fail "Yosys could not write the RTL, see $work/yosys.log"
  design=("$work/pge_top_rtl.v")
fi

# Build and run
timeout "$limit" iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "${design[@]}" "${models[@]}" tests/four_state_tb.sv > "$work/build.log" 2>&1 || {
  grep -E 'error|assert' "$work/build.log" >&2 || true
  fail "Icarus could not build the testbench, see $work/build.log"
}

status=0
timeout "$limit" vvp -n "$work/four_state.vvp" +reset_cycles="$reset_cycles" \
  +cycles="$cycles" +case="tests/cases/$case_name" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
[[ $status -ne 124 ]] || fail "simulation timed out after $limit s"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
grep -q '^FOUR STATE PASS$' "$work/run.log"
