#!/usr/bin/env bash
# Run the power check of wiq_top-lp on a lever run's top layout
#
# usage: bash scripts/lever_top_power.sh TOP_LAYOUT_FOLDER OUT_FOLDER
#
# The configuration wiq_top-lp names the top of release 1.3 (build/lp/top) in its files. A lever
# run's top is judged by the same configuration from a project root of its own, OUT_FOLDER.root,
# whose build/lp/top is the lever's layout and whose every other entry is this project's own, so
# that the tile's report, the synthesis, the vectors and the configuration are those of release 1.3.
# Run it from the project's root under scripts/with_vectors.sh 1176.

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "lever_top_power: FAIL, usage: lever_top_power.sh TOP_LAYOUT_FOLDER OUT_FOLDER"
  exit 1
fi
repo=$(pwd)
layout=$(realpath "$1")
out=$(realpath -m "$2")
for file in "$layout/10_final.def" "$repo/build/lp/signoff_tile/report.json" "$repo/signoff/wiq_top_lp.toml"; do
  if [ ! -f "$file" ]; then
    echo "lever_top_power: FAIL, missing $file"
    exit 1
  fi
done

root=$out.root
rm -rf "$root"
mkdir -p "$root/build/lp"
link_all() {
  local from=$1 to=$2 skip=$3 entry name
  for entry in "$from"/* "$from"/.[!.]*; do
    [ -e "$entry" ] || continue
    name=$(basename "$entry")
    [ "$name" = "$skip" ] && continue
    ln -s "$(realpath "$entry")" "$to/$name"
  done
}
link_all "$repo" "$root" build
link_all "$repo/build" "$root/build" lp
link_all "$repo/build/lp" "$root/build/lp" top
ln -s "$layout" "$root/build/lp/top"

cd "$root"
signoff run signoff/wiq_top_lp.toml --only power --out "$out"
