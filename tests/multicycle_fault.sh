#!/usr/bin/env bash
# ============================================================================
# multicycle_fault.sh : crossing checks of the update loop, with planted faults
# ============================================================================
# Usage: tests/multicycle_fault.sh none | broadcast | soft_return | capture_select
# none runs every testbench run with tests/multicycle_checks.sv bound into
# the RTL, and each must pass with no crossing message. A fault runs one
# short case, which must end with BENCH FAIL and that crossing's message.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
fault=${1:?usage: tests/multicycle_fault.sh none|broadcast|soft_return|capture_select}
work=${MULTICYCLE_FAULT_WORK:-$root/build/multicycle_fault}/$fault

case $fault in
  none)        message="" ;;
  broadcast)   message="MULTICYCLE table broadcast" ;;
  soft_return) message="MULTICYCLE soft return" ;;
  capture_select) message="MULTICYCLE capture select" ;;
  *)           echo "unknown fault $fault"; exit 2 ;;
esac

# ---------------------------------------------------------------- scratch copy
rm -rf "$work"
mkdir -p "$work/models" "$work/tests"
cp -r rtl tb tests/cases "$work/"
mv "$work/cases" "$work/tests/cases"
cp tests/multicycle_checks.sv "$work/tests/"

# ---------------------------------------------------------------- kit cell models
# The clock gate cell as a latch and an AND, and the SRAM model with a plain
# write: the kit's model ORs each write into the old word.
cat > "$work/models/ICGx2_ASAP7_75t_R.sv" <<'MODEL'
module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
MODEL
sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^\s*specify/,/^\s*endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$work/models/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$work/models/fakeram_256x64.v"

# ---------------------------------------------------------------- planted fault
# broadcast: tbl_load follows the send at the next edge, so the tiles load
# tbl_data one edge after it changed.
# soft_return: A1 captures at E+5, one edge after R7 loads.
# capture_select: the select copy takes the inverted select at E+5, the edge
# before the capture, and the true one again at E+6.
adapt=$work/rtl/ffe_adapt.sv
case $fault in
  broadcast)
    sed -i 's/tbl_load <= sent;/tbl_load <= send;/' "$adapt"
    grep -q 'tbl_load <= send;' "$adapt"
    ;;
  soft_return)
    sed -i "s/CAPTURE_PHASE = PHASE_W'(5);/CAPTURE_PHASE = PHASE_W'(4);/" "$adapt"
    grep -q "CAPTURE_PHASE = PHASE_W'(4);" "$adapt"
    ;;
  capture_select)
    sed -i 's/capture_select <= tile_select;/capture_select <= (phase == STROBE_PHASE) ? ~tile_select : tile_select;/' "$adapt"
    grep -q 'capture_select <= (phase == STROBE_PHASE) ? ~tile_select : tile_select;' "$adapt"
    ;;
esac

# ---------------------------------------------------------------- build
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ffe_top.json'))['files']))")
if [ -z "$message" ]; then
  runs=$(python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('designs/ffe_top.json'))['bench']['plusargs']))")
else
  runs=gaps
fi
cd "$work"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ffe_tb -o ffe_tb \
     models/ICGx2_ASAP7_75t_R.sv models/fakeram_256x64.v $rtl_files tb/ffe_tb.sv tests/multicycle_checks.sv \
     > build.log 2>&1; then
  echo "$fault: build failed, see $work/build.log"
  exit 1
fi

# ---------------------------------------------------------------- runs
failed=0
for run in $runs; do
  log=run_$run.log
  ./obj_dir/ffe_tb +test=$run +period_ns=0.889 > "$log" 2>&1 || true

  if [ -z "$message" ]; then
    if grep -q "^MULTICYCLE" "$log"; then
      grep -m 3 "^MULTICYCLE" "$log"
      echo "none: $run, a crossing check failed, see $work/$log"
      failed=1
    elif grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "none: $run passed with no crossing message"
    else
      echo "none: $run did not pass, see $work/$log"
      failed=1
    fi
  elif grep -q "^$message" "$log" && grep -qx "BENCH FAIL" "$log"; then
    grep -m 1 "^$message" "$log"
    echo "$fault: $run, the check failed the run as it must"
  else
    echo "$fault: $run, the check did not fire, see $work/$log"
    failed=1
  fi
done
exit $failed
