#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : the checks that CI runs on every landing
# ============================================================================
# Two groups run side by side: the function checks (model, cases, testbench,
# coverage and mutants) and the flow checks (tile through global placement,
# top synthesis and floorplan, early sign-off of both levels). Each step
# writes its log to build/ci/ and counts as passed or failed.

set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:" | tee "$logs/$name.result"
    tail -n 25 "$logs/$name.log"
  fi
}

# A check's own test: the command must fail on the bad input it is given.
expect_failure() {
  if "$@"; then
    echo "expect_failure: '$*' passed on a bad input"
    return 1
  fi
}

# ---------------------------------------------------------------- function
same_cases() {
  rm -rf "$logs/cases"
  python3 tests/gen_cases.py --out "$logs/cases" || return 1
  for case in tests/cases/*.hex; do
    cmp "$case" "$logs/cases/$(basename "$case")" || return 1
  done
}

# The leakage-recovery configurations are written from the main ones. The
# fault plants the tile budget that they once kept after the main one moved.
stale_eco_config() {
  local scratch=$logs/eco_configs
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp signoff/ffe_tile.toml signoff/ffe_top.toml signoff/ffe_tile_eco.toml signoff/ffe_top_eco.toml \
     signoff/eco_configs.py "$scratch/"
  sed -i 's/^input_ns  = \[0.020, 0.550\]/input_ns  = [0.0, 0.550]/' "$scratch/ffe_tile_eco.toml"
  cmp -s signoff/ffe_tile_eco.toml "$scratch/ffe_tile_eco.toml" && return 1
  local output
  output=$(python3 "$scratch/eco_configs.py" --check 2>&1) && return 1
  grep -q "ffe_tile_eco.toml differ" <<< "$output"
}

function_checks() {
  step model python3 -m pytest -q model/tests
  step cases same_cases
  step eco_configs python3 signoff/eco_configs.py --check
  step eco_configs_fault stale_eco_config
  step signoff_function signoff run signoff/ffe_top.toml --only lock,design,bench,coverage,mutants \
    -j $((cores / 2)) --out build/signoff/ci_function
  step signoff_tile_function signoff run signoff/ffe_tile.toml --only lock,design,bench,coverage,mutants \
    -j $((cores / 2)) --out build/signoff/ci_tile_function
  step xcheck make xcheck
  step xcheck_fault make xcheck-fault
  step reset_values make reset-values
  step reset_values_fault make reset-values-fault
  step taps_sweep bash tests/taps_sweep.sh
  step taps_sweep_fault expect_failure env TAPS_SWEEP_FAULT=1 bash tests/taps_sweep.sh 12

  # The fault runs pass only when their crossing check fails the testbench,
  # so a build that breaks is not taken for a catch.
  step multicycle bash tests/multicycle_fault.sh none
  step multicycle_broadcast_fault bash tests/multicycle_fault.sh broadcast
  step multicycle_soft_return_fault bash tests/multicycle_fault.sh soft_return
  step multicycle_capture_select_fault bash tests/multicycle_fault.sh capture_select
}

# ---------------------------------------------------------------- flow
top_netlist=build/ffe_top/results/asap7/ffe_top/base/1_2_yosys.v
placed_views=build/ffe_tile/placed_views

flow_checks() {
  step tile_place make tile-ci NUM_CORES="$cores"
  step tile_floorplan_test make tile-floorplan-test NUM_CORES="$cores"
  step scan_tile make scan-tile
  step scan_fault make scan-fault
  step tile_placed_views make tile-placed-views NUM_CORES="$cores"
  step top_synth make top-synth FFE_TILE_VIEWS="$PWD/$placed_views"
  step top_early signoff run signoff/ffe_top.toml --early "$top_netlist" \
    -D tile_views="$placed_views" --out build/signoff/ci_top_early
  step top_floorplan make top-floorplan-check FFE_TILE_VIEWS="$PWD/$placed_views"
}

function_checks &
flow_checks &
wait

# ---------------------------------------------------------------- summary
passed=$(grep -l '^pass' "$logs"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.result | wc -l)
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
