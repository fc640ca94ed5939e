#!/bin/bash
# tools/netsim.sh WORK BENCH_TOP FILE_LIST [PLUSARG...]
# Gate-level run in four states with the kit's cell models and no specify blocks. The log
# is WORK/sim.log, and the exit status is the simulator's, or 124 on a time-out.
set -uo pipefail
work=$1
bench=$2
files=$3
shift 3
threads=${NETSIM_THREADS:-4}
[ "$threads" -le 4 ] || threads=4
mkdir -p "$work"

timeout "${NETSIM_TIMEOUT:-900}" poppy sim -f "$files" --top "$bench" -nospecify \
  --threads "$threads" --build-threads "$threads" --seed "${NETSIM_SEED:-1}" \
  --cache "$work/cache" "$@" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && echo "time-out after ${NETSIM_TIMEOUT:-900} s" >> "$work/sim.log"
exit $status
