#!/usr/bin/env bash
# Patched source copy

set -euo pipefail

# Copy the released sources into a fresh folder
target=$1
shift
rm -rf "$target"
mkdir -p "$target/tests"
cp -r rtl tb model constraints "$target/"
cp -r tests/cases "$target/tests/"
echo "eco_copy: copied the release sources into $target"

# Apply each patch in the order given
for patch in "$@"; do
  patch -d "$target" -p1 --no-backup-if-mismatch --forward -s < "$patch"
  echo "eco_copy: applied $patch"
done
