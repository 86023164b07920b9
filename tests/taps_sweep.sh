#!/usr/bin/env bash
# ============================================================================
# taps_sweep.sh : testbench runs at the other accepted TAPS values
# ============================================================================
# TAPS is a package constant, so each value gets a scratch copy of the
# project with the package changed, its own cases from the model, and the
# rail and workload runs of the testbench built by Verilator.
# Usage: tests/taps_sweep.sh [TAPS ...]   (default: 12 15)
#        TAPS_SWEEP_FAULT=1 tests/taps_sweep.sh 12   must fail

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=$root/build/taps_sweep
values=${*:-12 15}
runs="rail workload"

# ---------------------------------------------------------------- kit cell models
# The clock gate cell as a latch and an AND, and the SRAM model with a plain
# write: the kit's model ORs each write into the old word.
mkdir -p "$work/models"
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

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ffe_top.json'))['files']))")

failed=0
for taps in $values; do
  copy=$work/taps$taps
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r rtl tb model "$copy/"
  cp tests/gen_cases.py "$copy/tests/"
  sed -i "s/localparam int TAPS       = [0-9]*;/localparam int TAPS       = $taps;/" "$copy/rtl/ffe_pkg.sv"
  grep -q "localparam int TAPS       = $taps;" "$copy/rtl/ffe_pkg.sv"

  (cd "$copy" && python3 tests/gen_cases.py $runs)

  # Deliberate fault for the check's own test: the RTL gets a TAPS other
  # than the one its cases were generated for.
  if [ -n "${TAPS_SWEEP_FAULT:-}" ]; then
    sed -i "s/localparam int TAPS       = $taps;/localparam int TAPS       = $((taps + 3));/" "$copy/rtl/ffe_pkg.sv"
  fi
  (cd "$copy" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ffe_tb \
     -o ffe_tb "$work/models/ICGx2_ASAP7_75t_R.sv" "$work/models/fakeram_256x64.v" $rtl_files tb/ffe_tb.sv \
     > build.log 2>&1) || { echo "taps $taps: build failed, see $copy/build.log"; failed=1; continue; }

  for run in $runs; do
    (cd "$copy" && ./obj_dir/ffe_tb +test=$run +period_ns=0.889 > "run_$run.log" 2>&1) || true
    if grep -qx "BENCH PASS" "$copy/run_$run.log" && ! grep -q "BENCH FAIL" "$copy/run_$run.log"; then
      echo "taps $taps: $run passed"
    else
      echo "taps $taps: $run FAILED, see $copy/run_$run.log"
      failed=1
    fi
  done
done
exit $failed
