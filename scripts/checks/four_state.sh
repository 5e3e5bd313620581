#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/scripts/checks"
build="${FOUR_STATE_BUILD:-$root/build/checks/four_state}"
limit="${FOUR_STATE_TIMEOUT:-900}"
netlist="${1:-}"

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# Find the tools and the kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is missing"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model is missing"
done

# Pick the top: the block, or the four-lane derivative with 64-bit sample and excitation buses
top="${FOUR_STATE_TOP:-btf}"
case "$top" in
  btf) defines=() ;;
  btf_4l) defines=(-DFOUR_STATE_4L) ;;
  *) fail "top $top is neither btf nor btf_4l" ;;
esac

# Pick the design: the RTL that the design file lists, or the netlist given
design_file="${FOUR_STATE_DESIGN:-design.json}"
if [ -z "$netlist" ]; then
  label=rtl
  mapfile -t design < <(cd "$root" && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
    || fail "cannot read the file list from $design_file"
  [ "${#design[@]}" -gt 0 ] || fail "$design_file lists no RTL"
  for index in "${!design[@]}"; do
    design[$index]="$root/${design[$index]}"
  done
else
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  label="$(basename "$netlist")"
  label="${label%%.*}"
  design=("$(realpath "$netlist")")
fi
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "design file $file is missing"
done
echo "four_state: simulating $label of $top (${#design[@]} files)"

# Compile with four-state models
mkdir -p "$build"
log="$build/$label.compile.log"
timeout "$limit" iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$build/$label.vvp" -s four_state_tb \
  "$here/four_state_tb.sv" "${design[@]}" "${models[@]}" >"$log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "iverilog timed out after $limit s"
if [ "$status" -ne 0 ]; then
  grep -i "error" "$log" | head -n 20
  fail "iverilog failed (exit $status), see $log"
fi
echo "four_state: compiled, log in $log"

# Run the testbench
log="$build/$label.run.log"
timeout "$limit" vvp -n "$build/$label.vvp" >"$log" 2>&1
status=$?
grep "^four_state_tb:" "$log"
[ "$status" -eq 124 ] && fail "simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "simulation failed (exit $status), see $log"
[ "$(grep -c "^four_state_tb: PASS$" "$log")" -eq 1 ] || fail "the testbench did not pass, see $log"
grep -q "FAIL" "$log" && fail "the testbench reported a failure, see $log"

echo "four_state: no control or data output is X or Z after both resets"
echo "four_state: PASS"
