#!/usr/bin/env bash
# ============================================================================
# run_scan.sh : scan shift simulation of a level's stitched netlist
# ============================================================================
# Usage: run_scan.sh tile|top
# SCAN_TILE_ODB, SCAN_TOP_ODB, SCAN_ORDER and SCAN_WORK override the defaults.

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
tile_odb=${SCAN_TILE_ODB:-build/ffe_tile/results/asap7/ffe_tile/base/3_3_place_gp.odb}
top_odb=${SCAN_TOP_ODB:-build/ffe_top/results/asap7/ffe_top/base/3_3_place_gp.odb}
work=${SCAN_WORK:-build/checks/scan/$level}
cell_models=${CELL_MODELS:-build/checks/models/asap7_cells.v}
fakeram_model=${FAKERAM_MODEL:-build/checks/models/fakeram_256x64.v}

fail() {
  echo "scan $level: $1"
  echo "SCAN FAIL"
  exit 1
}

# ---------------------------------------------------------------- level
case "$level" in
  tile)
    order=${SCAN_ORDER:-build/ffe_tile/reports/asap7/ffe_tile/base/scan_chains.txt}
    trace_args=(--top ffe_tile --chains TILE_CHAINS --order "$order")
    bench=scan_tile_tb
    ;;
  top)
    order=${SCAN_ORDER:-}
    trace_args=(--top ffe_top --chains SCAN_CHAINS --allow-plain '*first_stage*')
    [ -n "$order" ] && trace_args+=(--order "$order")
    bench=scan_top_tb
    ;;
  *)
    fail "give the level, tile or top"
    ;;
esac

# ---------------------------------------------------------------- inputs
for tool in openroad python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
inputs=("$tile_odb" "$cell_models")
[ "$level" = tile ] && inputs+=("$order")
[ "$level" = top ] && inputs+=("$top_odb" "$fakeram_model")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -f "$work"/*.v "$work"/chains.txt "$work"/*.log

# ---------------------------------------------------------------- netlists
netlists=("$work/ffe_tile.v")
NETLIST_ODB=$tile_odb NETLIST_OUT=$work/ffe_tile.v \
  openroad -exit -no_init -threads 2 tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "openroad could not write the tile netlist, see $work/netlist.log"
if [ "$level" = top ]; then
  netlists=("$work/ffe_top.v" "${netlists[@]}")
  NETLIST_ODB=$top_odb NETLIST_OUT=$work/ffe_top.v \
    openroad -exit -no_init -threads 2 tests/scan/write_netlist.tcl >> "$work/netlist.log" 2>&1 \
    || fail "openroad could not write the top netlist, see $work/netlist.log"
fi

# ---------------------------------------------------------------- chains
trace_netlists=()
for netlist in "${netlists[@]}"; do
  trace_netlists+=(--netlist "$netlist")
done
# The chains that trace are shifted even when others do not, and the check
# then fails after the simulation.
python3 tests/scan/trace_chains.py "${trace_netlists[@]}" "${trace_args[@]}" \
  --out "$work/chains.txt" 2>&1 | tee "$work/trace.log"
traced=${PIPESTATUS[0]}
[ -s "$work/chains.txt" ] || fail "no chain table, see $work/trace.log"

# ---------------------------------------------------------------- shift
models=("$cell_models")
[ "$level" = top ] && models+=("$fakeram_model")
if ! iverilog -g2012 -o "$work/scan.vvp" -s "$bench" "${models[@]}" "${netlists[@]}" \
     tests/scan/scan_shift_tb.sv > "$work/compile.log" 2>&1; then
  head -20 "$work/compile.log"
  fail "compile failed, see $work/compile.log"
fi

timeout 600 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" > "$work/scan.log" 2>&1
status=$?
cat "$work/scan.log"
[ "$status" -eq 124 ] && fail "no end within 600 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
[ "$traced" -eq 0 ] || fail "the chains do not all trace from scan_in to scan_out"
[ "$(grep -E '^SCAN (PASS|FAIL)$' "$work/scan.log" | tail -n 1)" = "SCAN PASS" ] || exit 1
