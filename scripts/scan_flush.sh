#!/usr/bin/env bash
# =============================================================================
# scan_flush.sh    Pattern flush through every scan chain of a level
# =============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

level=pge_bank
netlist=
trace_options=()
# The top's flush took 890 s in Icarus on a machine busy with a sign-off
# run, and timed out at the earlier limit of 300 s.
limit=${SCAN_FLUSH_TIMEOUT:-1800}
margin=64

fail() {
  echo "ERROR $*" >&2
  echo "SCAN FLUSH FAIL"
  exit 1
}

usage() {
  echo "usage: $0 [--level pge_bank|pge_top] [--netlist FILE] [--extra-flop CHAIN] [--cut CHAIN]" >&2
  exit 1
}

# --extra-flop and --cut are failure runs: one expects a flop more on a chain,
# the other ties the scan input of the chain's middle flop low in a copy.
while [[ $# -gt 0 ]]; do
  case $1 in
    --level)      level=${2:?}; shift 2 ;;
    --netlist)    netlist=${2:?}; shift 2 ;;
    --extra-flop) trace_options+=(--extra "${2:?}"); shift 2 ;;
    --cut)        trace_options+=(--cut "${2:?}"); shift 2 ;;
    *)            usage ;;
  esac
done

# Chains, stitched database and hardened blocks of each level; the stages
# default to placement and SCAN_FLUSH_BANK_STAGE or SCAN_FLUSH_TOP_STAGE name others
blocks=()
case $level in
  pge_bank)
    chains=4
    database=build/flow/pge_bank/${SCAN_FLUSH_BANK_STAGE:-3_place}.odb
    ;;
  pge_top)
    chains=36
    database=build/flow/pge_top/${SCAN_FLUSH_TOP_STAGE:-7_place}.odb
    blocks=(pge_bank=build/flow/pge_bank/${SCAN_FLUSH_BANK_STAGE:-3_place}.odb)
    ;;
  *)
    fail "level $level is not set up for the flush"
    ;;
esac

work=build/scan_flush/$level
for tool in iverilog vvp python3 timeout openroad; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A netlist older than its database is written again from the database
netlist_of() {
  local database=$1
  local written=${database%.odb}.v
  if [[ ! -f $written || $written -ot $database ]]; then
    [[ -f $database ]] || return 1
    written=$work/$(basename "$(dirname "$database")")_$(basename "$written")
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$written" > "$work/write_netlist.tcl"
    timeout "$limit" openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" \
      > "$work/write_netlist.log" 2>&1 || return 1
  fi
  echo "$written"
}

if [[ -z $netlist ]]; then
  netlist=$(netlist_of "$database") || fail "no netlist from $database"
fi
[[ -f $netlist ]] || fail "$netlist is missing"
echo "netlist                  $netlist"
block_options=()
for block in "${blocks[@]}"; do
  block_netlist=$(netlist_of "${block#*=}") || fail "no netlist from ${block#*=}"
  echo "block netlist            $block_netlist"
  block_options+=(--block "${block%%=*}=$block_netlist")
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

platform=$FLOW_HOME/platforms/asap7
models=()
for group in AO INVBUF OA SIMPLE; do
  models+=("$platform/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
for size in 256x128 256x64; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_$size.v" \
      > "$work/fakeram_$size.v" || fail "fakeram_$size.v is missing"
  models+=("$work/fakeram_$size.v")
done
models+=(tests/models/ICGx1_ASAP7_75t_L.v)
liberty=$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
for file in "${models[@]}" "$liberty"; do
  [[ -f $file ]] || fail "$file is missing"
done

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

# Flops are modelled from their Liberty function, because the kit's flop
# models carry some twenty timing-check gates each and slow the run severalfold.
status=0
python3 tests/scan_flush.py --netlist "$netlist" --level "$level" --chains "$chains" \
  "${block_options[@]}" --work "$work" --liberty "$liberty" --models "${models[@]}" \
  "${trace_options[@]}" || status=$?
[[ $status -le 2 && -f $work/expected.hex ]] || fail "netlist not traced"
traced=$status

longest=0
while read -r flops parity; do
  if (( 16#$flops > longest )); then
    longest=$(( 16#$flops ))
  fi
done < "$work/expected.hex"
[[ $longest -gt 0 ]] || longest=2500
pattern=$((longest + margin))
cycles=$((pattern + longest + margin))

# ------------------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------------------

timeout "$limit" iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb \
  -P scan_flush_tb.CHAINS="$chains" tests/scan_flush_tb.sv "$work/harness.v" \
  "$work/netlist.v" "$work/flops.v" "${models[@]}" > "$work/build.log" 2>&1 || {
  grep -E 'error|assert' "$work/build.log" >&2 || true
  fail "Icarus could not build the flush, see $work/build.log"
}

status=0
timeout "$limit" vvp -n "$work/scan_flush.vvp" +pattern="$pattern" +cycles="$cycles" \
  +expected="$work/expected.hex" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
[[ $status -ne 124 ]] || fail "simulation timed out after $limit s"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
grep -q '^FLUSH PASS$' "$work/run.log" || fail "flush failed"
[[ $traced -eq 0 ]] || fail "chains in the netlist do not match"
echo "SCAN FLUSH PASS"
