#!/bin/bash
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: activity.sh WORK FILE_LIST BENCH_TOP [PLUSARG...]" >&2
  exit 2
fi
work=$1
files=$2
bench=$3
shift 3
threads=${ACTIVITY_THREADS:-4}
[ "$threads" -le 4 ] || threads=4
mkdir -p "$work"

# Two-state build of the bench that writes SAIF where it calls $dumpfile. The build is kept
# while the file list and the sources in it are unchanged.
stamp=$(cat "$files" $(grep -v '^[+-]' "$files") | md5sum | cut -d' ' -f1)
if [ ! -x "$work/obj/bench" ] || [ "$(cat "$work/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj"
  poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal --timescale 1ns/1ps \
    --top-module "$bench" -f "$files" -j "$threads" --Mdir "$work/obj" -o bench > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
  echo "$stamp" > "$work/obj/stamp"
fi

timeout "${ACTIVITY_TIMEOUT:-1800}" "$work/obj/bench" +verilator+seed+1 "$@"
