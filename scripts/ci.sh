#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: running $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED"
  fi
}

# Check a sign-off report for its verdict
verdict() {
  local log="$1"
  local want="$2"
  tail -n 1 "$log" | grep -q "$want"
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
  signoff run signoff/btf.toml --only "$SIGNOFF_FUNCTION_CHECKS" -j "${NUM_CORES:-8}" --out build/signoff_ci 2>&1 | tee build/signoff_ci.log
  verdict build/signoff_ci.log "SIGNOFF PARTIAL"
}

# Revision A1's sources: the patched RTL copy and its own bench runs
a1_function_checks() {
  make --no-print-directory a1-rtl || return 1
  signoff run signoff/btf_a1.toml --only lock,design,bench,mutants,coverage -j "${NUM_CORES:-8}" --out build/signoff_ci_a1 2>&1 | tee build/signoff_ci_a1.log
  verdict build/signoff_ci_a1.log "SIGNOFF PARTIAL"
}

early_checks() {
  signoff run signoff/btf.toml --early build/flow/gpl/3_3_place_gp.odb --out build/signoff_early 2>&1 | tee build/signoff_early.log
  verdict build/signoff_early.log "SIGNOFF PARTIAL"
}

SIGNOFF_FUNCTION_CHECKS="${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"

step tools tools
step model-tests python3 -m pytest tests/test_model.py -q
step function-checks function_checks
step a1-function-checks a1_function_checks
step flow-to-global-placement bash scripts/flow/ci_flow.sh
step early-signoff early_checks
step floorplan-check python3 scripts/flow/check_floorplan.py build/flow/gpl
step own-checks-fail-on-bad-input bash scripts/checks/bad_inputs.sh
step slice-check-fails-on-bad-input make --no-print-directory check-slices-bad
step floorplan-check-fails-on-bad-input make --no-print-directory check-floorplan-bad
step masks-check-passes-on-equal-layouts make --no-print-directory -f scripts/checks/checks.mk check-masks-same
step manifest-check-fails-on-bad-input make --no-print-directory check-views-bad
step views-check-fails-on-bad-input make --no-print-directory check-views-agree-bad VIEWS_BUILD=views \
  VIEWS_AGREE_DB=build/no_routed_database.odb

echo "ci: steps that failed: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
