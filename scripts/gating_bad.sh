#!/usr/bin/env bash
# Wakeup gating assertion on broken enables

set -euo pipefail

src=$1
out=$2
shift 2
config=signoff/wiq_tile_lp.toml
message="wakeup gating: slice"
mkdir -p "$out"

# Print the verdicts of one run and the first failure of each bench run
summary() {
  grep -E '^(PASS|FAIL|ERROR) +(design|bench) ' "$1/signoff.log" || true
  for log in "$1"/signoff/bench/run.*.log; do
    [ -f "$log" ] || continue
    run=${log##*/run.}
    first=$(grep -m1 -E '%Error|BENCH FAIL' "$log" || true)
    echo "  ${run%.log}: $(echo "${first:-BENCH PASS}" | cut -c1-150)"
  done
}

# Run the gated tile as it is
echo "gating_bad: gated tile, design designs/wiq_tile_lp.json"
mkdir -p "$out/gated"
signoff run "$config" -j 4 --only design,bench --out "$out/gated/signoff" > "$out/gated/signoff.log" 2>&1 || true
summary "$out/gated"
if ! grep -q '^PASS  bench' "$out/gated/signoff.log" || grep -qs "$message" "$out"/gated/signoff/bench/run.*.log; then
  echo "gating_bad: FAIL, the gated tile does not pass its bench; see $out/gated/signoff.log"
  exit 1
fi

# Break the enable in a copy and run the bench on it
failed=0
for name in "$@"; do
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/src"
  patch -d "$copy/src" -p1 --no-backup-if-mismatch -s < "eco/gating_bad_$name.patch"
  sed "s#\"$src/#\"$copy/src/#" designs/wiq_tile_lp.json > "$copy/wiq_tile_lp.json"
  echo "gating_bad: enable $name, design $copy/wiq_tile_lp.json"
  signoff run "$config" -j 4 --only design,bench -D design="$copy/wiq_tile_lp.json" --out "$copy/signoff" \
    > "$copy/signoff.log" 2>&1 || true
  summary "$copy"

  # The copy must build, and the assertion must stop some run
  fired=$(grep -ls "$message" "$copy"/signoff/bench/run.*.log | wc -l || true)
  if grep -q '^PASS  design' "$copy/signoff.log" && grep -q '^FAIL  bench' "$copy/signoff.log" && [ "$fired" -gt 0 ]; then
    echo "gating_bad: enable $name fails the bench, the assertion in $fired runs"
  else
    echo "gating_bad: FAIL, enable $name was not stopped by the assertion; see $copy/signoff.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "gating_bad: PASS, the gated tile passes and every broken enable fails the assertion"
