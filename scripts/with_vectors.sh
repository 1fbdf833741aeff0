#!/usr/bin/env bash
# Run a command on the patched vectors of one clk period

set -euo pipefail

# Hold the vector folder for the whole command
# The bench of release 1.1 reads its vectors from build/eco1/vectors alone, so a run of the
# 900 MHz grade and a run of release 1.1 must not overlap in one checkout. The folder is written
# under an exclusive lock and read under a shared one, so runs of one period go side by side.
period=$1
shift
mkdir -p build
exec 9> build/.eco1_vectors.lock

# Read the folder as it is where it already holds this period's vectors of the current sources
flock -s 9
make --no-print-directory -s build/stamps/eco1_inputs
if ! make -q build/eco1/vectors/.built_$period -o build/stamps/eco1_inputs ECO1_PERIOD_PS="$period"; then
  flock -u 9
  echo "with_vectors: waiting to write the vector folder"
  flock -x 9
  echo "with_vectors: writing the vectors at $period ps where they differ"
  make --no-print-directory eco1-vectors ECO1_PERIOD_PS="$period"
  flock -s 9
fi
if [ ! -f "build/eco1/vectors/.built_$period" ]; then
  echo "with_vectors: FAIL, no vectors at $period ps in build/eco1/vectors"
  exit 1
fi
echo "with_vectors: running $*"
"$@"
