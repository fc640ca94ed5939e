#!/bin/bash
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: netsim.sh WORK BENCH_TOP FILE_LIST [PLUSARG...]" >&2
  exit 2
fi
work=$1
bench=$2
files=$3
shift 3
threads=${NETSIM_THREADS:-4}
[ "$threads" -le 4 ] || threads=4
mkdir -p "$work"

# Four states with the kit's cell models and their specify blocks off. A run that times
# out exits with 124.
timeout "${NETSIM_TIMEOUT:-900}" poppy sim -f "$files" --top "$bench" -nospecify \
  --threads "$threads" --build-threads "$threads" --seed "${NETSIM_SEED:-1}" \
  --cache "$work/cache" "$@" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && echo "time-out after ${NETSIM_TIMEOUT:-900} s" >> "$work/sim.log"
exit $status
