#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh : four-state reset check of ffe_top in Icarus
# ============================================================================
# Usage: run_xcheck.sh [RTL_FOLDER] [WORK_FOLDER]

set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
work=${2:-build/checks/xcheck}
fakeram_model=${FAKERAM_MODEL:-build/checks/models/fakeram_256x64.v}
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# ---------------------------------------------------------------- inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$fakeram_model" "$icg_model" "$rtl/ffe_pkg.sv" "$rtl/ffe_top.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# ---------------------------------------------------------------- compile
# The kit's ICG model is used in place. Icarus reports its edge-sensitive
# ifnone paths as unsupported and ignores them.
sources=("$rtl/ffe_pkg.sv")
for file in "$rtl"/ffe_*.sv; do
  [ "$file" = "$rtl/ffe_pkg.sv" ] || sources+=("$file")
done

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s ffe_xcheck_tb "${sources[@]}" "$icg_model" \
     "$fakeram_model" tests/xcheck/ffe_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "compile failed, see $work/compile.log"
fi

# ---------------------------------------------------------------- run
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
tail -n 16 "$work/xcheck.log"
[ "$status" -eq 124 ] && fail "no end within 300 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
[ "$(grep -E '^XCHECK (PASS|FAIL)$' "$work/xcheck.log" | tail -n 1)" = "XCHECK PASS" ] || exit 1
