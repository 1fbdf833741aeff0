#!/usr/bin/env bash
# Gate-level simulation with Poppy

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/gatesim.sh scan-tile|scan-top|reset-tile|reset-top|offon|offon-bad RUN_DIR NETLIST..." >&2
  exit 2
fi
check=$1
run_dir=$2
shift 2
netlists=("$@")

cells=${GATE_CELLS:?GATE_CELLS names the renamed cell models}
seed=${GATE_SEED:-1}
threads=${GATE_THREADS:-4}
python=${PYTHON:-python3}

# Refuse to run on missing inputs
for file in "$cells" "${netlists[@]}"; do
  if [ ! -s "$file" ]; then
    echo "gatesim: $check FAIL: no file $file"
    exit 1
  fi
done
mkdir -p "$run_dir"
rm -f "$run_dir/sim.log"

# Pick the testbench and its generated inputs
extra=()
case $check in
  scan-tile | scan-top)
    top=wiq_${check#scan-}
    count=4
    [ "$top" = wiq_top ] && count=11
    bench=scan_${check#scan-}_tb
    if ! "$python" tests/gate/gatenet.py chains "${netlists[@]}" --top "$top" --cells "$cells" --count "$count" \
      --plusargs "$run_dir/chains.f" | tee "$run_dir/chains.log"; then
      echo "gatesim: $check FAIL: the chains could not be traced"
      exit 1
    fi
    extra=(-f "$run_dir/chains.f")
    ;;
  reset-tile | reset-top)
    bench=reset_${check#reset-}_tb
    ;;
  offon | offon-bad)
    bench=offon_tb
    if ! "$python" tests/gate/gatenet.py offon "${netlists[@]}" --top wiq_top --cells "$cells" \
      --rail u_tile4 u_tile5 u_tile6 u_tile7 --svh "$run_dir/offon_net.svh"; then
      echo "gatesim: $check FAIL: no flop and clamp lists"
      exit 1
    fi
    [ "$check" = offon-bad ] && extra=(+bad=clamp_open)
    ;;
  *)
    echo "gatesim: unknown check $check" >&2
    exit 2
    ;;
esac

# List the sources
{
  echo "$cells"
  printf '%s\n' "${netlists[@]}"
  echo "tests/gate/$bench.sv"
} > "$run_dir/files.f"

# Simulate from unknown state with the kit's models and no timing
echo "gatesim: $check on ${netlists[*]}, seed $seed"
start=$(date +%s)
set +e
poppy sim -f "$run_dir/files.f" "${extra[@]}" -Itests/gate -I"$run_dir" --top "$bench" --seed "$seed" \
  -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" 2>&1 \
  | tee "$run_dir/sim.log" | grep --line-buffered -E '^(scan|reset|offon): |^ERROR'
status=${PIPESTATUS[0]}
set -e
seconds=$(($(date +%s) - start))

last=$(tail -n 1 "$run_dir/sim.log")

# Pass the bad-input run only when the bench failed it for unknowns that passed the open clamps
if [ "$check" = offon-bad ]; then
  opened='^offon: bad input clamp_open: .*, [1-9][0-9]* clamp outputs not zero'
  reason='^offon: while the clamps were closed: .* checked, [1-9][0-9]* unknown, [1-9][0-9]* cycles with registers'
  if [ "$status" -eq 1 ] && [ "$last" = FAIL ] && grep -q "$opened" "$run_dir/sim.log" \
    && grep -q "$reason" "$run_dir/sim.log"; then
    echo "gatesim: $check PASS in $seconds s, the bench failed on unknowns past the open clamps"
  else
    echo "gatesim: $check FAIL (exit $status) in $seconds s, the bench did not fail for the open clamps:"
    tail -n 4 "$run_dir/sim.log"
    exit 1
  fi
  exit 0
fi

# Pass only on a clean exit whose last line is PASS
if [ "$status" -eq 0 ] && [ "$last" = "PASS" ]; then
  echo "gatesim: $check PASS in $seconds s, log $run_dir/sim.log"
else
  echo "gatesim: $check FAIL (exit $status) in $seconds s, last lines of $run_dir/sim.log:"
  tail -n 4 "$run_dir/sim.log"
  exit 1
fi
