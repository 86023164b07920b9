#!/usr/bin/env bash
# ============================================================================
# run_reset_values.sh : register values after each reset, in Icarus
# ============================================================================
# Usage: run_reset_values.sh [RTL_FOLDER] [WORK_FOLDER]

set -uo pipefail
cd "$(dirname "$0")/../.."

stop() {
  printf 'reset values: %s\nRESET VALUES FAIL\n' "$1"
  exit 1
}

rtl_folder=${1:-rtl}
work_folder=${2:-build/checks/reset_values}
bench=tests/reset_values/ffe_reset_values_tb.sv
sram_model=${FAKERAM_MODEL:-build/checks/models/fakeram_256x64.v}
gate_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
run_limit=300

# ---------------------------------------------------------------- tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || stop "no $tool on PATH"
done

# ---------------------------------------------------------------- sources
# The package goes first because every module imports it.
design=("$rtl_folder/ffe_pkg.sv")
for module in "$rtl_folder"/ffe_*.sv; do
  case $module in
    */ffe_pkg.sv) ;;
    *) design+=("$module") ;;
  esac
done
[ -f "$rtl_folder/ffe_top.sv" ] || stop "no ffe_top.sv in $rtl_folder"
for needed in "${design[@]}" "$gate_model" "$sram_model" "$bench"; do
  [ -f "$needed" ] || stop "missing $needed"
done
mkdir -p "$work_folder" || stop "cannot create $work_folder"

# ---------------------------------------------------------------- compile
image=$work_folder/reset_values.vvp
compile_log=$work_folder/compile.log
iverilog -g2012 -s ffe_reset_values_tb -o "$image" "${design[@]}" "$gate_model" "$sram_model" \
  "$bench" > "$compile_log" 2>&1
compiled=$?
if [ "$compiled" -ne 0 ]; then
  grep -iE 'error|sorry' "$compile_log" | grep -v 'sorry: ifnone' | head -n 20
  stop "iverilog failed with status $compiled, see $compile_log"
fi

# ---------------------------------------------------------------- simulate
run_log=$work_folder/reset_values.log
started=$SECONDS
timeout "$run_limit" vvp -n "$image" > "$run_log" 2>&1
finished=$?
grep -E '^(WRONG |no |[0-9]+ reads checked)' "$run_log"
echo "reset values: vvp ran $((SECONDS - started)) s"

# ---------------------------------------------------------------- verdict
[ "$finished" -ne 124 ] || stop "vvp did not end within $run_limit s"
[ "$finished" -eq 0 ] || stop "vvp ended with status $finished, see $run_log"
if grep -qE '^(ERROR|FATAL|VVP error|internal error)' "$run_log"; then
  grep -E '^(ERROR|FATAL|VVP error|internal error)' "$run_log" | head -n 5
  stop "vvp reported an error, see $run_log"
fi
verdict=$(grep -E '^RESET VALUES (PASS|FAIL)$' "$run_log" | tail -n 1)
[ -n "$verdict" ] || stop "no verdict line in $run_log"
echo "$verdict"
[ "$verdict" = "RESET VALUES PASS" ] || exit 1
