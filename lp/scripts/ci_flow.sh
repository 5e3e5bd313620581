#!/usr/bin/env bash
# Low-power implementation's flow through global placement for CI
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${LP_BUILD:-$PWD/build/lp}
threads=${NUM_CORES:-8}
logs=$build/logs/ihp-sg13g2/btf/lp
reports=$build/reports/ihp-sg13g2/btf/lp
srams="6"
flow=(make --no-print-directory -f lp/lp.mk lp-gpl LP_CORES="$threads" LP_BUILD="$build")
design=btf-lp
failures=0

fail() {
  echo "ci_flow: FAIL $*"
  failures=$((failures + 1))
}

# Require a log or report with content
require_file() {
  [ -s "$1" ] || { fail "missing $1"; return 1; }
}

echo "ci_flow: building $design through global placement with $threads threads"
if ! "${flow[@]}"; then
  fail "the flow stopped before global placement"
fi

for log in 1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
    2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp; do
  require_file "$logs/$log.log"
done
for report in synth_units.txt outline.txt; do
  require_file "$reports/$report"
done
[ -f "$reports/3_3_check_setup.rpt" ] || fail "missing $reports/3_3_check_setup.rpt"

# Unconstrained endpoints, at the floorplan and after scan stitching
echo "ci_flow: checking for unconstrained endpoints"
if grep -i -n "unconstrained" "$logs/2_1_floorplan.log" "$reports/3_3_check_setup.rpt" 2>/dev/null; then
  fail "unconstrained endpoints"
fi
if [ -f "$reports/3_3_check_setup.rpt" ] && [ -s "$reports/3_3_check_setup.rpt" ]; then
  cat "$reports/3_3_check_setup.rpt"
  fail "check_setup reports findings after scan stitching"
fi

# Constraints that match nothing when the SDC is read
echo "ci_flow: checking for constraints that match nothing"
if grep -n -E "\[WARNING STA-[0-9]+\].*(not found|matches no|no .* objects)|\[ERROR STA-" "$logs/1_synth.log" "$logs/2_1_floorplan.log" 2>/dev/null; then
  fail "a constraint matches nothing"
fi

# Macro placement
echo "ci_flow: checking the SRAM placement"
if grep -n -E "\[(ERROR|WARNING) (MPL|ODB)-[0-9]+\]|macros: .*(outside|overlaps)" "$logs/2_2_floorplan_macro.log" 2>/dev/null; then
  fail "illegal macro placement"
fi
placed=$(grep -c "^macros: lane [0-9] [iq] at" "$logs/2_2_floorplan_macro.log" 2>/dev/null)
if [[ " $srams " == *" ${placed:-0} "* ]]; then
  echo "ci_flow: $placed SRAMs placed by the script"
else
  fail "${placed:-0} SRAMs placed by the script, ${srams// / or } expected"
fi

# Supplies
echo "ci_flow: checking the supply connections"
if grep -n -E "\[(ERROR|WARNING) (PSM|PDN)-[0-9]+\]|ODB-0383" "$logs/2_4_floorplan_pdn.log" 2>/dev/null; then
  fail "an unconnected supply or a grid warning"
fi
for net in VDD VSS; do
  grep -q "All shapes on net $net are connected" "$logs/2_4_floorplan_pdn.log" 2>/dev/null || fail "no connectivity report for $net"
done

if [ "$failures" -ne 0 ]; then
  echo "ci_flow: $failures failures"
  exit 1
fi
echo "ci_flow: pass"
