#!/usr/bin/env bash
# Register port case on the RTL without the mend

set -euo pipefail

out=$1
shift
failed=0

if [ $# -eq 0 ] || [ $(($# % 3)) -ne 0 ]; then
  echo "rp_bench_release: FAIL, arguments come in threes: configuration, design, sources"
  exit 1
fi

# The bench's verdict comes before the simulator's closing lines
passed() {
  grep -qx 'BENCH PASS' "$1" && ! grep -qx 'BENCH FAIL' "$1"
}

# Each argument names a configuration, its mended design and the unmended sources to put in
while [ $# -ge 3 ]; do
  config=$1
  design=$2
  src=$3
  shift 3
  name=$(basename "$design" .json)
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # Read the unmended RTL, testbench and model in place of the mended copy
  sed -E "s#\"build/rp/src(900)?/#\"$src/#" "$design" > "$dir/design.json"
  if grep -q '"build/rp/' "$dir/design.json"; then
    echo "rp_bench_release: FAIL, $dir/design.json still names a mended copy"
    exit 1
  fi

  # Point a copy of the configuration at it, since the top's configurations take no design entry
  sed "s#^design = .*#design = \"$dir/design.json\"#" "$config" > "$dir/config.toml"
  if ! grep -q "^design = \"$dir/design.json\"" "$dir/config.toml"; then
    echo "rp_bench_release: FAIL, $config has no design line to point at the copy"
    exit 1
  fi
  echo "rp_bench_release: $name on $src, configuration $dir/config.toml from $config"
  signoff run "$dir/config.toml" --only design,bench --out "$dir/signoff" > "$dir/signoff.log" 2>&1 || true
  grep -E '^(PASS|FAIL|ERROR) +(design|bench) ' "$dir/signoff.log" || true

  # regport_reset must stop first on reg_ack or reg_rdata, and every other run must pass
  runs=0
  seen=0
  for log in "$dir"/signoff/bench/run.*.log; do
    [ -f "$log" ] || continue
    runs=$((runs + 1))
    run=${log##*/run.}
    run=${run%.log}
    first=$(grep -m1 -E 'expected|%Error|BENCH FAIL' "$log" || true)
    if [ "$run" = "test=regport_reset" ]; then
      seen=1
      if passed "$log"; then
        echo "  $run: PASS, but it must fail without the mend"
        failed=1
      elif [[ "$first" =~ reg_clk\ cycle\ [0-9]+:\ reg_(ack|rdata) ]]; then
        echo "  $run: FAIL as it must, at $first"
      else
        echo "  $run: FAIL, but first at '${first:-nothing}', not on reg_ack or reg_rdata"
        failed=1
      fi
    elif passed "$log"; then
      echo "  $run: PASS"
    else
      echo "  $run: FAIL without the mend, at '${first:-no verdict}'"
      failed=1
    fi
  done

  # A run that never started fails the check too
  listed=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  if [ "$seen" -eq 0 ] || [ "$runs" -ne "$listed" ]; then
    echo "rp_bench_release: FAIL, $name left $runs run logs of $listed, regport_reset among them: $seen"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "rp_bench_release: FAIL; each run's log is under $out"
  exit 1
fi
echo "rp_bench_release: PASS, the RTL without the mend fails regport_reset alone"
