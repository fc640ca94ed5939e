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

# FUNCTION
# CI checks release 2.0, the 140 MHz grade. Its RTL and bench are release 1.2's, run with clk
# at 7.142 ns, so these runs also hold release 1.2's function; the bench at 8.333 ns and the
# 120 MHz layouts are left to make signoff-1.2. The goals are left to the full sign-off, since
# the die area they bound needs the layout.
bench_grade_top() {
  make metal-sources &&
    signoff run signoff/rxe_top_140.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_top"
}

bench_grade_cluster() {
  make metal-sources &&
    signoff run signoff/rxe_cluster_140.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_cluster"
}

grade() {
  make --no-print-directory grade-make GRADE_TARGETS="$*" THREADS="$threads"
}

step bench_grade_top bench_grade_top
step bench_grade_cluster bench_grade_cluster
step bist_probe make bist-probe BIST_PROBE_THREADS="$threads"
step bist_probe_bad make bist-probe-bad BIST_PROBE_THREADS="$threads"

# CLUSTER THROUGH PLACEMENT
step place_cluster grade place-cluster
step placed_checks grade ci-placed
step placed_checks_bad grade ci-placed-bad
step floorplan_check grade check-cluster
step floorplan_check_bad grade check-cluster-bad
step equivalence grade equiv-cluster

# EARLY SIGN-OFF
step early_cluster signoff run signoff/rxe_cluster_140.toml --early build/g140/cluster/4_place.def -j "$threads" --out "$out/early_cluster"
# The top synthesizes around the cluster's placeholder views here, since the cluster's
# own views come from its routed database, which CI does not build.
step synth_top grade cluster-placeholder synth-top CLUSTER_VIEWS=build/g140/flow_b/cluster
step early_top signoff run signoff/rxe_top_140.toml --early build/g140/rxe_top/1_synth.v -j "$threads" --out "$out/early_top"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
