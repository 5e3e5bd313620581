#!/usr/bin/env bash
# Revision A1's RTL: a copy of rtl/ with eco/a1/rtl.patch applied
# Files are replaced only where their content changed, so that what is built from them is redone on content, not dates.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$1"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
cp "$root"/rtl/*.sv "$work"/
patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work" < "$root/eco/a1/rtl.patch"
if ls "$work"/*.rej "$work"/*.orig >/dev/null 2>&1; then
  echo "a1-rtl: the patch did not apply cleanly" >&2
  exit 1
fi
mkdir -p "$out"
rsync -rc --delete "$work"/ "$out"/
echo "a1-rtl: $(ls "$out"/*.sv | wc -l) files in $out"
