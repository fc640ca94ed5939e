#!/usr/bin/env bash
# Each step runs in turn; a step passes on exit 0, and the count closes the run.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# RELEASE 4.0, THE LOW-POWER BUILD
# The newest product and the one signed off: release 1.2's function with clock gates on the
# cluster's holding registers, in RTL of its own. CI runs the bench, coverage and mutants at
# both levels, the port-record comparison with release 1.2's RTL, the cluster through
# placement with the placed-design, floorplan and equivalence checks and on to its routed
# database with the floorplan check again, the early sign-off of both levels, and the
# capture check through the gates with its stuck-enable copies. The top synthesizes against
# the routed cluster's views. Its sign-off and the rest of its checks, the enable mutants'
# survivors built from their RTL among them, are left to make signoff.
lp() {
  make --no-print-directory lp-make LP_TARGETS="$*" THREADS="$threads"
}

bench_lp_top() {
  make lp-sources &&
    signoff run signoff/rxe_top_lp.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_lp_top"
}

bench_lp_cluster() {
  make lp-sources &&
    signoff run signoff/rxe_cluster_lp.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_lp_cluster"
}

# Each stuck copy is a simulation on one thread, so the copies run side by side.
capture_lp_bad() {
  make --no-print-directory -j "$threads" --output-sync=target lp-make LP_TARGETS=capture-gates-bad \
    CLUSTER_NETLIST=build/lp/cluster/7_route.v NETSIM_THREADS=1
}

step bench_lp_top bench_lp_top
step bench_lp_cluster bench_lp_cluster
step ports_lp make lp-ports LP_FUNCTION_THREADS="$threads"
step ports_lp_bad make lp-ports-bad LP_FUNCTION_THREADS="$threads"
step place_lp_cluster lp place-cluster
step placed_checks_lp lp ci-placed
step placed_checks_lp_bad lp ci-placed-bad
step floorplan_check_lp lp check-cluster
step floorplan_check_lp_bad lp check-cluster-bad
step equivalence_lp lp equiv-cluster
step equivalence_lp_bad lp equiv-cluster-bad
step early_lp_cluster signoff run signoff/rxe_cluster_lp.toml --early build/lp/cluster/4_place.def -j "$threads" --out "$out/early_lp_cluster"
step route_lp_cluster lp route-cluster
step floorplan_check_lp_final lp check-cluster-final
step views_lp_cluster lp abstract-cluster synth-top
step early_lp_top signoff run signoff/rxe_top_lp.toml --early build/lp/rxe_top/1_synth.v -j "$threads" --out "$out/early_lp_top"
step capture_lp lp capture-gates CLUSTER_NETLIST=build/lp/cluster/7_route.v
step capture_lp_bad capture_lp_bad

# RELEASE 3.0, THE 64-STATE DERIVATIVE
# The derivative has RTL of its own. CI runs its bench and coverage at both levels, the split
# table write at its ports without the whole-write checker, the crossing-net count, the
# cluster to its routed database with the placed-design, floorplan and equivalence checks,
# and the early sign-off of both levels. The routed cluster's views let the top synthesize
# against the real cluster. Its mutants take a quarter of CI's time, so they are left with
# the full sign-off to make signoff-3.0.
s64() {
  make --no-print-directory s64-make S64_TARGETS="$*" THREADS="$threads"
}

bench_s64_top() {
  make s64-sources &&
    signoff run signoff/rxe_top_s64.toml --only lock,design,bench,coverage -j "$threads" --out "$out/so_s64_top"
}

bench_s64_cluster() {
  make s64-sources &&
    signoff run signoff/rxe_cluster_s64.toml --only lock,design,bench,coverage -j "$threads" --out "$out/so_s64_cluster"
}

step bench_s64_top bench_s64_top
step bench_s64_cluster bench_s64_cluster
step split_write_s64 make s64-split-write THREADS="$threads"
step split_write_s64_bad make s64-split-write-bad THREADS="$threads"
step crossing_nets s64 crossing-nets crossing-nets-bad
step place_s64_cluster s64 place-cluster
step placed_checks_s64 s64 ci-placed
step placed_checks_s64_bad s64 ci-placed-bad
step floorplan_check_s64 s64 check-cluster
step floorplan_check_s64_bad s64 check-cluster-bad
step equivalence_s64 s64 equiv-cluster
step equivalence_s64_bad s64 equiv-cluster-bad
step early_s64_cluster signoff run signoff/rxe_cluster_s64.toml --early build/s64/cluster/4_place.def -j "$threads" --out "$out/early_s64_cluster"
step views_s64_cluster s64 route-cluster abstract-cluster synth-top
step early_s64_top signoff run signoff/rxe_top_s64.toml --early build/s64/rxe_top/1_synth.v -j "$threads" --out "$out/early_s64_top"

# RELEASES 2.0 AND 1.2
# Release 1.2's bench runs on its own RTL in the port-record comparison above. The grade's
# benches at 7.142 ns, and the layouts of both, are left to make signoff-2.0 and make
# signoff-1.2; CI keeps the BIST probes on release 1.2's RTL.
step bist_probe make bist-probe BIST_PROBE_THREADS="$threads"
step bist_probe_bad make bist-probe-bad BIST_PROBE_THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
