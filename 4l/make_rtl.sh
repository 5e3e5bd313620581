#!/usr/bin/env bash
# The four-lane derivative's RTL: revision A1's RTL (rtl/ with eco/a1/rtl.patch), the top btf_4l and, where it exists,
# the derivative's own patch 4l/rtl.patch
# Files are replaced only where their content changed, so that what is built from them is redone on content, not dates.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
bash "$root/eco/a1/apply_patch.sh" "$work/rtl" > /dev/null
cp "$root/4l/rtl/btf_4l.sv" "$work/rtl/"
if [ -f "$root/4l/rtl.patch" ]; then
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work/rtl" < "$root/4l/rtl.patch"
  if ls "$work"/rtl/*.rej "$work"/rtl/*.orig >/dev/null 2>&1; then
    echo "4l-rtl: the derivative's patch did not apply cleanly" >&2
    exit 1
  fi
fi
mkdir -p "$out"
rsync -rc --delete "$work"/rtl/ "$out"/
echo "4l-rtl: $(ls "$out"/*.sv | wc -l) files in $out"
