#!/usr/bin/env bash
# Low-power implementation's RTL: revision A1's RTL (rtl/ with eco/a1/rtl.patch) with lp/rtl.patch applied
# Files are replaced only where their content changed, so that what is built from them is redone on content, not dates.
# LP_RTL_PATCH names another patch in place of lp/rtl.patch, for a bad input of a check.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
lp_patch="${LP_RTL_PATCH:-$root/lp/rtl.patch}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
bash "$root/eco/a1/apply_patch.sh" "$work/rtl" > /dev/null
patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work/rtl" < "$lp_patch"
if ls "$work"/rtl/*.rej "$work"/rtl/*.orig >/dev/null 2>&1; then
  echo "lp-rtl: $lp_patch did not apply cleanly" >&2
  exit 1
fi
mkdir -p "$out"
rsync -rc --delete "$work"/rtl/ "$out"/
echo "lp-rtl: $(ls "$out"/*.sv | wc -l) files in $out"
