#!/usr/bin/env bash
# Own checks against their bad inputs
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/scripts/checks"
cases="$root/tests/cases/checks"
build="${BAD_INPUTS_BUILD:-$root/build/checks/bad_inputs}"
python="${PYTHON_EXE:-python3}"
mkdir -p "$build"

caught=0
missed=0

# Run one check on one bad input and expect it to fail
# A bad input that was not written counts as not caught, because the check would fail on the missing file alone.
expect_failure() {
  local name="$1"
  shift
  local needs=()
  while [ "${1:-}" = "--needs" ]; do
    needs+=("$2")
    shift 2
  done
  local log="$build/$name.log"
  echo "bad_inputs: running $name"
  local input
  for input in "${needs[@]}"; do
    if [ ! -s "$input" ]; then
      missed=$((missed + 1))
      echo "bad_inputs: $name can't run, its input $input is missing"
      return
    fi
  done
  "$@" >"$log" 2>&1
  local status=$?
  local verdict
  verdict="$(grep -E "^[a-z0-9_]+: (PASS|FAIL)$" "$log" | tail -n 1)"
  if [ "$status" -ne 0 ] && [ "${verdict##* }" = "FAIL" ]; then
    caught=$((caught + 1))
    echo "bad_inputs: $name failed, as it must (exit $status)"
    grep -v -E "^[a-z0-9_]+: (PASS|FAIL)$" "$log" | grep -E "^[a-z0-9_]+: " | tail -n 3 | sed 's/^/    /'
  else
    missed=$((missed + 1))
    echo "bad_inputs: $name was NOT caught (exit $status, verdict '${verdict:-none}'), see $log"
  fi
}

# Write the layouts that are not committed
# Remove the old ones first, so that a writer that fails can't leave a stale layout in place.
moved="${BAD_INPUTS_MOVED_CELL:-$build/moved_cell}"
rm -f "$build/topmetal2_box.gds" "$moved/cell_row.gds" "$moved/cell_row_moved.gds"
"$python" "$cases/make_topmetal2_gds.py" "$build/topmetal2_box.gds" || echo "bad_inputs: could not write the TopMetal2 GDS"
"$python" "$cases/make_moved_cell_gds.py" row "$moved" || echo "bad_inputs: could not write the moved-cell GDS"
rm -f "$build/sram_pair_touching.gds"
"$python" "$cases/make_sram_pair_gds.py" "$build/sram_pair_touching.gds" 0 || echo "bad_inputs: could not write the SRAM pair GDS"

expect_failure four-state-unreset-output \
  env FOUR_STATE_BUILD="$build/four_state" bash "$here/four_state.sh" "$cases/four_state_x_top.sv"
expect_failure scan-broken-chain \
  python3 "$here/scan_flush.py" "$cases/scan_broken_chain.v" --threads 2 --build "$build/scan_broken_chain"
expect_failure scan-enable-tied \
  python3 "$here/scan_flush.py" "$cases/scan_enable_tied.v" --threads 2 --build "$build/scan_enable_tied"
expect_failure clock-tree-over-limit \
  env CLOCK_TREE_REPORT="$cases/clock_tree_over_limit.tsv" CLOCK_TREE_OUT="$build/clock_tree" \
  openroad -no_init -no_splash -exit -threads 1 "$here/clock_tree.tcl"
expect_failure current-over-limit \
  python3 "$here/current_density.py" "$cases/current_over_limit.csv" --net VDD --shapes "$cases/current_over_limit_shapes.tsv"
expect_failure topmetal2-in-def \
  python3 "$here/no_topmetal2.py" "$cases/topmetal2_wire.def"
expect_failure topmetal2-in-gds --needs "$build/topmetal2_box.gds" \
  "$python" "$here/no_topmetal2.py" "$build/topmetal2_box.gds"
expect_failure antenna-over-limit \
  python3 "$here/antenna_strict.py" judge "$cases/antenna_over_limit.lyrdb"

# Two SRAMs whose top edges touch, as lanes 1 and 2 stood until release 1.5.1: NWell and Metal2 space
expect_failure sram-edges-touching --needs "$build/sram_pair_touching.gds" \
  "$python" "$here/sram_edges.py" run "$build/sram_pair_touching.gds" --top btf --expect 2 --threads 2 \
  --box -20 200 150 250 --build "$build/sram_edges_touching"

# Collide port A and port B on one word of the bench's SRAM model
expect_failure sram-collision \
  bash -c 'verilator --binary --timing -Wno-fatal -j 2 --top-module sram_collision_tb -Mdir "$1" "$2" "$3" && "$1/Vsram_collision_tb"' \
  sram-collision "$build/sram_collision" "$root/tb/btf_sram_model.sv" "$cases/sram_collision_tb.sv"

# One cell of a row moved by a site
expect_failure moved-cell --needs "$moved/cell_row.gds" --needs "$moved/cell_row_moved.gds" \
  "$python" "$here/mask_xor.py" "$moved/cell_row.gds" "$moved/cell_row_moved.gds" btf \
  "$moved/masks_changed.rst" --threads 2

# Scan controls late and untimed in shift
expect_failure scan-enable-late \
  env SCAN_ENABLE_REPORT="$cases/scan_enable_late.tsv" openroad -no_init -no_splash -exit -threads 1 "$here/scan_enable.tcl"
expect_failure scan-enable-untimed \
  env SCAN_ENABLE_REPORT="$cases/scan_enable_untimed.tsv" openroad -no_init -no_splash -exit -threads 1 "$here/scan_enable.tcl"

# TopMetal1 strap over its limit at the worst-case current
expect_failure strap-over-limit \
  python3 "$here/current_density.py" "$cases/strap_over_limit.csv" --net VDD --shapes "$cases/strap_over_limit_shapes.tsv" \
  --straps "$cases/strap_over_limit_report.json" --corner-factor 1.15

# Corner factor table with a line that is not parsed
expect_failure corner-factor-unparsed \
  python3 "$here/current_density.py" "$cases/strap_over_limit.csv" --net VDD --shapes "$cases/strap_over_limit_shapes.tsv" \
  --straps "$cases/strap_over_limit_report.json" --corner-factor-file "$cases/corner_factor_unparsed.tsv"

# Corner current with no database to read
expect_failure corner-current-no-database \
  env CURRENT_DB="$cases/no_such_database.odb" CURRENT_ACTIVITY="$cases/no_such_activity.tcl" CURRENT_SPEF_TYP=none \
  CURRENT_SPEF_FAST=none CURRENT_OUT="$build/corner_factor.tsv" openroad -no_init -no_splash -exit -threads 1 \
  "$here/corner_current.tcl"

# Four-lane derivative: X on lane 3's excitation, six SRAMs clocked of eight, a top cell of another name
expect_failure four-state-4l-lane3-unreset \
  env FOUR_STATE_TOP=btf_4l FOUR_STATE_BUILD="$build/four_state_4l" bash "$here/four_state.sh" "$cases/four_state_x_lane3.sv"
expect_failure clock-tree-4l-six-srams \
  env CLOCK_TREE_SRAMS=8 CLOCK_TREE_REPORT="$cases/clock_tree_six_srams.tsv" CLOCK_TREE_OUT="$build/clock_tree_4l" \
  openroad -no_init -no_splash -exit -threads 1 "$here/clock_tree.tcl"
expect_failure topmetal2-4l-top-name --needs "$moved/cell_row.gds" \
  "$python" "$here/no_topmetal2.py" "$moved/cell_row.gds" --top btf_4l

# Three-lane manifest read as the derivative's
expect_failure manifest-4l-names \
  python3 "$root/scripts/views/manifest_check.py" "$root/views/btf.sha256" "$root/views/btf.sha256" --design btf_4l

# Low-power implementation: a clk mean arrival 0.20 ns from the reference part's
expect_failure clock-tree-lp-arrival-moved \
  env CLOCK_TREE_ARRIVAL_REFERENCE="$root/tests/cases/lp/clock_arrival_moved.tsv" \
  CLOCK_TREE_REPORT="$root/tests/cases/lp/clock_tree_arrival.tsv" CLOCK_TREE_OUT="$build/clock_tree_lp" \
  openroad -no_init -no_splash -exit -threads 1 "$here/clock_tree.tcl"

echo "bad_inputs: $caught caught, $missed not caught"
if [ "$missed" -ne 0 ]; then
  echo "bad_inputs: FAIL"
  exit 1
fi
echo "bad_inputs: PASS"
