#!/bin/bash
# tools/equiv.sh WORK NETLIST STAGES REMOVED_PORTS HELD_LOW CLOCKS
# Reads DESIGN_TOP, RTL_FILES, CELL_LIB_SLOW, SRAM_LIBS_SLOW and THREADS from the environment.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
removed=$4
held=$5
clocks=$6

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=("$CELL_LIB_SLOW" $SRAM_LIBS_SLOW)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
port_args=()
for port in $removed; do
  port_args+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" "${port_args[@]}" --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# An x of the RTL (a read past the end of an array, say) may take any value in the
# netlist, which only golden_x: dont_care accepts. The findings tell whether there is one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so its x values are taken as free choices"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt"
fi

quoted() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}
constants=""
for port in $held; do
  constants="${constants:+$constants, }$port: 0"
done

# Several clocks: glitches and crossings are left to the crossing check of sign-off.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  echo "constants: {$constants}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "threads: $THREADS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
