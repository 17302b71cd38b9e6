#!/usr/bin/env bash
# =============================================================================
# bank_latency.sh    Read latency of every bank in the full RTL
# =============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}"

work=build/bank_latency
bound=${BANK_LATENCY_BOUND:-8}
mkdir -p "$work/models"

# The kit's SRAM model ORs a write into the old word, so use a fixed copy
for size in 256x128 256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v" > "$work/models/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/fakeram_$size.v"
done

# Testbench with its probes on the partition ports
sources=(rtl/pge_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/pge_pkg.sv ]] || sources+=("$file")
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -DPGE_TB_PROBES \
  --top-module pge_tb -Mdir "$work/obj" -o bank_latency \
  "${sources[@]}" "$work"/models/fakeram_*.v tests/models/ICGx1_ASAP7_75t_L.v \
  tb/pge_tb.sv > "$work/build.log" 2>&1 || {
  grep -E '^%Error' "$work/build.log" >&2
  exit 1
}

# Run
"$work/obj/bank_latency" +test=latency +seed=1 +latency_bound="$bound" | grep -v '^- ' | tee "$work/run.log"
grep -q '^BENCH PASS$' "$work/run.log"
