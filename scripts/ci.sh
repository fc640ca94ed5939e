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
# The goals are left to the full sign-off, since the die area they bound needs the layout.
# The top's bench runs for release 1.2 alone, on the patched copy of the sources: its runs
# hold every run of releases 1.0 and 1.1, and all three together took about 20 of 26 minutes.
bench_metal() {
  make metal-sources &&
    signoff run signoff/rxe_top_metal.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_metal"
}

step bench_metal bench_metal
step bench_cluster signoff run signoff/rxe_cluster.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/so_cluster"
step bist_probe make bist-probe BIST_PROBE_THREADS="$threads"
step bist_probe_bad make bist-probe-bad BIST_PROBE_THREADS="$threads"

# CLUSTER THROUGH PLACEMENT
step place_cluster make place-cluster THREADS="$threads"
step placed_checks make ci-placed THREADS="$threads"
step placed_checks_bad make ci-placed-bad THREADS="$threads"
step floorplan_check make check-cluster THREADS="$threads"
step floorplan_check_bad make check-cluster-bad THREADS="$threads"
step equivalence make equiv-cluster THREADS="$threads"

# EARLY SIGN-OFF
step early_cluster signoff run signoff/rxe_cluster.toml --early build/cluster/4_place.def -j "$threads" --out "$out/early_cluster"
# The top synthesizes around the cluster's placeholder views here, since the cluster's
# own views come from its routed database, which CI does not build.
step synth_top make cluster-placeholder synth-top CLUSTER_VIEWS=build/flow_b/cluster THREADS="$threads"
step early_top signoff run signoff/rxe_top.toml --early build/rxe_top/1_synth.v -j "$threads" --out "$out/early_top"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
