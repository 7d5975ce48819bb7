#!/usr/bin/env bash
# =============================================================================
# ci_check.sh              Landing checks run by make check
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

run_step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Sign-off checks on the sources
run_step slice_function signoff run signoff/rce_slice.toml --only lock,design,bench,coverage,mutants
run_step top_function   signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants

# Partition flow through placement and scan stitching, and its placed views
# for the top
run_step slice_place make ci-place
run_step slice_views make views-placed

# Constraints and taps before routing
run_step slice_early signoff run signoff/rce_slice.toml --early build/rce_slice/place.odb
run_step top_synth   make top-synth
run_step top_early   signoff run signoff/rce.toml --early build/rce/synth.v -D slice_views=views_placed

# Floorplan and scan targets, and the check itself on a bad input
run_step floorplan      make check-floorplan
run_step floorplan_bad  make check-floorplan-bad

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
