#!/bin/bash
set -uo pipefail
usage() {
  echo "usage: rtlsim.sh build WORK FILE_LIST BENCH_TOP" >&2
  echo "       rtlsim.sh run WORK zeros|ones|random:SEED [PLUSARG...]" >&2
  exit 2
}
[ $# -ge 3 ] || usage
action=$1
work=$2
threads=${RTLSIM_THREADS:-4}
[ "$threads" -le 4 ] || threads=4

# BUILD
# The bench is built with Verilator, as in sign-off, and not with poppy, for the random start
# states: every variable without an initial value takes the start state named at run time,
# which has not been tried in poppy. The build is kept while this script, the file list and the
# sources in it are unchanged.
if [ "$action" = build ]; then
  [ $# -eq 4 ] || usage
  files=$3
  bench=$4
  mkdir -p "$work"
  stamp=$(cat "$0" "$files" $(grep -v '^[+-]' "$files") | md5sum | cut -d' ' -f1)
  if [ -x "$work/obj/bench" ] && [ "$(cat "$work/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    exit 0
  fi
  rm -rf "$work/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --timescale 1ns/1ps --top-module "$bench" -f "$files" -j "$threads" --Mdir "$work/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
  find "$work/obj" -type f ! -name bench -delete
  echo "$stamp" > "$work/obj/stamp"
  exit 0
fi

# RUN
[ "$action" = run ] || usage
start=$3
shift 3
[ -x "$work/obj/bench" ] || { echo "no build in $work" >&2; exit 1; }
case "$start" in
  zeros) state=(+verilator+rand+reset+0 +verilator+seed+1) ;;
  ones) state=(+verilator+rand+reset+1 +verilator+seed+1) ;;
  random:[0-9]*) state=(+verilator+rand+reset+2 "+verilator+seed+${start#random:}") ;;
  *) usage ;;
esac
timeout "${RTLSIM_TIMEOUT:-600}" "$work/obj/bench" "${state[@]}" "$@"
status=$?
[ $status -eq 124 ] && echo "time-out after ${RTLSIM_TIMEOUT:-600} s"
exit $status
