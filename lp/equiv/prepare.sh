#!/usr/bin/env bash
# Sources of the side-by-side check
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$1"
lp_patch="$2"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Check the inputs
for file in "$lp_patch" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tb/btf_sram_model.sv"; do
  if [ ! -f "$file" ]; then
    echo "lp-equiv: $file not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Write revision A1's RTL and the LP RTL
bash "$root/eco/a1/apply_patch.sh" "$build/a1_rtl"
LP_RTL_PATCH="$(cd "$(dirname "$lp_patch")" && pwd)/$(basename "$lp_patch")" bash "$root/lp/make_rtl.sh" "$build/lp_rtl"

# Prefix every module, package and interface of the LP copy with lp_, so that both copies elaborate together.
# Cells and the SRAM macro are declared outside the RTL and stay shared.
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
cp "$build"/lp_rtl/*.sv "$work"/
names="$(sed -nE 's/^[[:space:]]*(module|package|interface)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "$work"/*.sv | sort -u)"
if [ -z "$names" ]; then
  echo "lp-equiv: no module found in $build/lp_rtl" >&2
  exit 1
fi
script="$work/rename.sed"
: > "$script"
for name in $names; do
  echo "s/\\b$name\\b/lp_$name/g" >> "$script"
done
sed -i -f "$script" "$work"/*.sv
rm "$script"
if ! grep -qE '^[[:space:]]*module[[:space:]]+lp_btf\b' "$work"/*.sv; then
  echo "lp-equiv: the LP RTL has no top module btf" >&2
  exit 1
fi
mkdir -p "$build/lp_unique"
rsync -rc --delete "$work"/ "$build/lp_unique"/
echo "lp-equiv: $(echo "$names" | wc -l) LP modules renamed with the prefix lp_ in $build/lp_unique"

# List the sources in reading order, models first
{
  echo "$root/tb/btf_sram_model.sv"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  ls "$build"/a1_rtl/*.sv | sort
  ls "$build"/lp_unique/*.sv | sort
} > "$work/sources.f"

# Hash the list and every file on it
# Both files are replaced only when their content changed, so that the simulator is built again on content, not dates.
{
  sha256sum "$work/sources.f" | sed "s|$work/||"
  xargs sha256sum < "$work/sources.f"
} > "$work/sources.sha256"
for file in sources.f sources.sha256; do
  if ! cmp -s "$work/$file" "$build/$file"; then
    cp "$work/$file" "$build/$file"
    [ "$file" = sources.sha256 ] && echo "lp-equiv: sources changed, the simulator will be built again"
  fi
done
true
