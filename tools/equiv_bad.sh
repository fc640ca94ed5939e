#!/bin/bash
# tools/equiv_bad.sh WORK NETLIST STAGES REMOVED_PORTS HELD_LOW CLOCKS
# Passes only when eqcheck proves the netlist different from the RTL (exit 1). A pass of the
# netlist, no answer (2) or a refused input or job (3 to 5) fails.
set -uo pipefail
status=0
"$(dirname "$0")/equiv.sh" "$@" || status=$?
case $status in
  1) echo "equiv: the bad netlist is not equivalent to the RTL, as it must be" ;;
  0) echo "equiv: the bad netlist passed"; exit 1 ;;
  *) echo "equiv: no verdict on the bad netlist (eqcheck exit $status)"; exit 1 ;;
esac
