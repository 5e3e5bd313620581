#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Threads for a 15-core machine
# The three flows and the four function runs take most of the time, so they run side by side from the start. The
# short checks share one lane and take what is left for the few minutes they need. The cores are oversubscribed for
# the first minutes, while every flow synthesizes on one thread.
FLOW_CORES=${CI_FLOW_CORES:-4}
FUNCTION_CORES_A0=${CI_FUNCTION_CORES_A0:-3}
FUNCTION_CORES_A1=${CI_FUNCTION_CORES_A1:-2}
FUNCTION_CORES_4L=${CI_FUNCTION_CORES_4L:-2}
FUNCTION_CORES_LP=${CI_FUNCTION_CORES_LP:-2}
EARLY_CORES=${CI_EARLY_CORES:-2}
SIGNOFF_FUNCTION_CHECKS="${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

# Run one step with its output in its own log, and keep its exit status for the count
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: running $name"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.result"
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "ci: $name FAILED ($((SECONDS - start)) s), see $logs/$name.log"
  fi
}

# Check a sign-off report for its verdict
verdict() {
  local log="$1"
  local want="$2"
  tail -n 1 "$log" | grep -q "$want"
}

# Fail at once when a make target is not written yet
# Make takes a phony target without a rule as done, so the target must have a recipe of its own. The probe asks
# for a goal that no file has, so that make prints its database and runs nothing, and its exit status is ignored.
need_target() {
  local file="$1"
  local target="$2"
  if ! { make --no-print-directory -pq -f "$file" ci-no-such-goal 2>/dev/null || true; } | awk -v target="$target:" '
      index($0, target) == 1 { inside = 1; next }
      inside && /^$/ { inside = 0 }
      inside && /recipe to execute/ { found = 1 }
      END { exit !found }'; then
    echo "ci: $file has no recipe for $target"
    return 1
  fi
}

# Fail at once when a sign-off configuration is not written yet
need_file() {
  if [ ! -s "$1" ]; then
    echo "ci: $1 is missing"
    return 1
  fi
}

# Require the tools
tools() {
  local missing=0
  for tool in signoff yosys openroad verilator iverilog python3 klayout; do
    if ! command -v "$tool" >/dev/null; then
      echo "ci: tool $tool is missing"
      missing=1
    fi
  done
  python3 -m pytest --version >/dev/null || missing=1
  [ "$missing" -eq 0 ]
}

function_checks() {
  signoff run signoff/btf.toml --only "$SIGNOFF_FUNCTION_CHECKS" -j "$FUNCTION_CORES_A0" --out build/signoff_ci 2>&1 |
    tee build/signoff_ci.log
  verdict build/signoff_ci.log "SIGNOFF PARTIAL"
}

# Revision A1's sources: the patched RTL copy and its own bench runs
a1_function_checks() {
  make --no-print-directory a1-rtl || return 1
  signoff run signoff/btf_a1.toml --only lock,design,bench,mutants,coverage -j "$FUNCTION_CORES_A1" \
    --out build/signoff_ci_a1 2>&1 | tee build/signoff_ci_a1.log
  verdict build/signoff_ci_a1.log "SIGNOFF PARTIAL"
}

# The four-lane derivative's sources, from A1's RTL
function_checks_4l() {
  need_target 4l/4l.mk 4l-rtl || return 1
  need_file signoff/btf_4l.toml || return 1
  make --no-print-directory -f 4l/4l.mk 4l-rtl || return 1
  signoff run signoff/btf_4l.toml --only lock,design,bench,mutants,coverage -j "$FUNCTION_CORES_4L" \
    --out build/signoff_ci_4l 2>&1 | tee build/signoff_ci_4l.log
  verdict build/signoff_ci_4l.log "SIGNOFF PARTIAL"
}

# The low-power implementation's sources, from A1's RTL with its own patch
function_checks_lp() {
  need_target lp/lp.mk lp-rtl || return 1
  need_file signoff/btf_lp.toml || return 1
  make --no-print-directory -f lp/lp.mk lp-rtl || return 1
  signoff run signoff/btf_lp.toml --only lock,design,bench,mutants,coverage -j "$FUNCTION_CORES_LP" \
    --out build/signoff_ci_lp 2>&1 | tee build/signoff_ci_lp.log
  verdict build/signoff_ci_lp.log "SIGNOFF PARTIAL"
}

make_lp() {
  need_target lp/lp.mk "$1" || return 1
  make --no-print-directory -f lp/lp.mk "$@"
}

early_checks() {
  signoff run signoff/btf.toml --early build/flow/gpl/3_3_place_gp.odb -j "$EARLY_CORES" --out build/signoff_early 2>&1 |
    tee build/signoff_early.log
  verdict build/signoff_early.log "SIGNOFF PARTIAL"
}

flow_4l() {
  need_target 4l/4l.mk 4l-gpl || return 1
  CI_FLOW_DESIGN=btf_4l NUM_CORES="$FLOW_CORES" bash scripts/flow/ci_flow.sh
}

early_checks_4l() {
  need_file signoff/btf_4l.toml || return 1
  signoff run signoff/btf_4l.toml --early build/4l/gpl/3_3_place_gp.odb -j "$EARLY_CORES" --out build/signoff_early_4l 2>&1 |
    tee build/signoff_early_4l.log
  verdict build/signoff_early_4l.log "SIGNOFF PARTIAL"
}

flow_lp() {
  need_target lp/lp.mk lp-gpl || return 1
  NUM_CORES="$FLOW_CORES" bash lp/scripts/ci_flow.sh
}

early_checks_lp() {
  need_file signoff/btf_lp.toml || return 1
  signoff run signoff/btf_lp.toml --early build/lp/gpl/3_3_place_gp.odb -j "$EARLY_CORES" --out build/signoff_early_lp 2>&1 |
    tee build/signoff_early_lp.log
  verdict build/signoff_early_lp.log "SIGNOFF PARTIAL"
}

make_4l() {
  need_target 4l/4l.mk "$1" || return 1
  make --no-print-directory -f 4l/4l.mk "$1"
}

# Revision A0's flow and the checks of its placed database
lane_flow_a0() {
  step flow-to-global-placement env NUM_CORES="$FLOW_CORES" bash scripts/flow/ci_flow.sh
  step early-signoff early_checks
  step floorplan-check python3 scripts/flow/check_floorplan.py build/flow/gpl
}

# The derivative's flow and the checks of its placed database
lane_flow_4l() {
  step 4l-flow-to-global-placement flow_4l
  step 4l-early-signoff early_checks_4l
  step 4l-floorplan-check make_4l 4l-check-floorplan
}

# The low-power implementation's flow and the checks of its placed database
lane_flow_lp() {
  step lp-flow-to-global-placement flow_lp
  step lp-early-signoff early_checks_lp
  step lp-floorplan-check make_lp lp-check-floorplan
}

# The low-power implementation's function: sign-off's checks of its sources, then its RTL against A1's cycle by cycle
lane_function_lp() {
  step lp-function-checks function_checks_lp
  step lp-side-by-side-with-a1 make_lp lp-equiv LP_EQUIV_THREADS="$FUNCTION_CORES_LP"
  step lp-side-by-side-fails-on-bad-input make_lp lp-equiv-bad LP_EQUIV_THREADS="$FUNCTION_CORES_LP"
}

# Short checks, one after another
lane_short() {
  step tools tools
  step model-tests python3 -m pytest tests/test_model.py -q
  step released-inputs-check make --no-print-directory -f scripts/checks/checks.mk check-released
  step released-inputs-check-fails-on-bad-input make --no-print-directory -f scripts/checks/checks.mk check-released-bad
  step own-checks-fail-on-bad-input bash scripts/checks/bad_inputs.sh
  step slice-check-fails-on-bad-input make --no-print-directory check-slices-bad
  step floorplan-check-fails-on-bad-input make --no-print-directory check-floorplan-bad
  step masks-check-passes-on-equal-layouts make --no-print-directory -f scripts/checks/checks.mk check-masks-same
  step sram-edge-check-passes-on-srams-apart make --no-print-directory -f scripts/checks/checks.mk check-sram-edges-apart
  step manifest-check-fails-on-bad-input make --no-print-directory check-views-bad
  step views-check-fails-on-bad-input make --no-print-directory check-views-agree-bad VIEWS_BUILD=views \
    VIEWS_AGREE_DB=build/no_routed_database.odb
  step 4l-floorplan-check-fails-on-bad-input make_4l 4l-check-floorplan-bad
  step 4l-views-check-fails-on-bad-input make_4l 4l-check-views-agree-bad
  step lp-power-breakdown-fails-on-bad-input make_lp lp-power-breakdown-bad
  step lp-power-window-fails-on-bad-input make_lp lp-power-window-bad
  step lp-arrival-reference-fails-on-bad-input make_lp lp-arrival-reference-bad
  step lp-liberty-diff-fails-on-bad-input make_lp lp-liberty-diff-bad
}

steps=(tools model-tests function-checks a1-function-checks 4l-function-checks flow-to-global-placement early-signoff
  floorplan-check 4l-flow-to-global-placement 4l-early-signoff 4l-floorplan-check released-inputs-check
  released-inputs-check-fails-on-bad-input own-checks-fail-on-bad-input slice-check-fails-on-bad-input
  floorplan-check-fails-on-bad-input masks-check-passes-on-equal-layouts sram-edge-check-passes-on-srams-apart
  manifest-check-fails-on-bad-input
  views-check-fails-on-bad-input 4l-floorplan-check-fails-on-bad-input 4l-views-check-fails-on-bad-input
  lp-function-checks lp-side-by-side-with-a1 lp-side-by-side-fails-on-bad-input lp-flow-to-global-placement
  lp-early-signoff lp-floorplan-check lp-power-breakdown-fails-on-bad-input lp-power-window-fails-on-bad-input
  lp-arrival-reference-fails-on-bad-input lp-liberty-diff-fails-on-bad-input)

# Write the derivative's and the low-power implementation's RTL before their lanes start
# Each part's flow and function run both write its RTL, and two first writes into one folder at once would collide. Once
# the folder is written, a second call changes no file.
echo "ci: writing the four-lane derivative's RTL"
make --no-print-directory -f 4l/4l.mk 4l-rtl > "$logs/4l-rtl.log" 2>&1 || echo "ci: 4l-rtl failed, see $logs/4l-rtl.log"
echo "ci: writing the low-power implementation's RTL"
make --no-print-directory -f lp/lp.mk lp-rtl > "$logs/lp-rtl.log" 2>&1 || echo "ci: lp-rtl failed, see $logs/lp-rtl.log"

# Start every lane and wait for all of them
start=$SECONDS
lane_flow_a0 &
lane_flow_4l &
lane_flow_lp &
lane_function_lp &
step function-checks function_checks &
step a1-function-checks a1_function_checks &
step 4l-function-checks function_checks_4l &
lane_short &
wait
echo "ci: every lane ended after $((SECONDS - start)) s"

# Count the steps in a fixed order
passed=0
failed=0
names=()
for name in "${steps[@]}"; do
  if [ -s "$logs/$name.result" ] && read -r status _ < "$logs/$name.result" && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED, the end of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
done

# A step that ran outside the list would go uncounted
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  if [[ " ${steps[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name ran but is not in the list of steps"
  fi
done

echo "ci: steps that failed: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
