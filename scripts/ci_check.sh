#!/usr/bin/env bash
# =============================================================================
# ci_check.sh              Landing checks run by make check
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci
mkdir -p "$results"
rm -f "$results"/*.result "$results"/*.block "$results"/*.lane "$results"/steps "$results"/lanes

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# record NAME STATUS SECONDS COMMAND [NOTE]
# Lanes finish steps at the same time, so each block is printed under a lock
# to keep its lines together.
record() {
  local name="$1" status="$2" seconds="$3" command="$4" note="${5:-}"
  local log="$results/$name.log"
  echo "$name" >> "$results/steps"
  echo "$status $seconds" > "$results/$name.result"
  {
    echo "== $name: $command"
    if [ "$status" = pass ]; then
      echo "   pass ($seconds s)"
    elif [ -n "$note" ]; then
      echo "   FAIL, $note"
    else
      echo "   FAIL ($seconds s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/   | /'
    fi
  } > "$results/$name.block"
  flock "$results/print.lock" cat "$results/$name.block"
  [ "$status" = pass ]
}

# run_step NAME COMMAND...
run_step() {
  local name="$1"
  shift
  local start status=pass
  start=$(date +%s)
  "$@" > "$results/$name.log" 2>&1 || status=FAIL
  record "$name" "$status" $(( $(date +%s) - start )) "$*"
}

# run_after "STEPS" NAME COMMAND...
# A step whose inputs come from earlier steps fails without running when one
# of them did not pass, so that make does not rebuild a failed stage twice.
run_after() {
  local needed="$1" missing="" step
  shift
  for step in $needed; do
    grep -q "^pass" "$results/$step.result" 2>/dev/null || missing="$missing $step"
  done
  if [ -n "$missing" ]; then
    local name="$1"
    shift
    record "$name" FAIL 0 "$*" "not run, as it needs$missing"
  else
    run_step "$@"
  fi
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Each lane runs its steps in order, and the lanes run side by side. The
# function runs write build/signoff/NAME and the partition flow build/rce_slice
# and build/rce, so they share no folder. A new group of steps becomes a lane
# of its own, added to LANES.

# lane FUNCTION
lane() {
  ( "$1"; touch "$results/$1.lane" ) &
  echo "$1 $!" >> "$results/lanes"
}

# Sign-off checks on the sources
function_lane() {
  run_step slice_function signoff run signoff/rce_slice.toml --only lock,design,bench,coverage,mutants
  run_step top_function   signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants
}

# Checks on the placed partition and the top's synthesis, beside the
# partition's clock tree
placed_lane() {
  run_after slice_place slice_early signoff run signoff/rce_slice.toml --early build/rce_slice/place.odb
  run_step top_synth make top-synth
  run_after slice_place floorplan make check-floorplan
  run_step floorplan_bad make check-floorplan-bad
}

# Partition flow through placement and scan stitching, and its placed views
# for the top
partition_lane() {
  run_step slice_place make ci-place
  lane placed_lane
  run_after slice_place slice_views make views-placed
  wait
  run_after "top_synth slice_views" top_early \
    signoff run signoff/rce.toml --early build/rce/synth.v -D slice_views=views_placed
}

# Sign-off checks on the patched sources of ECO maxnum
eco_lane() {
  run_step maxnum_source make maxnum-source
  run_after maxnum_source maxnum_slice signoff run signoff/rce_slice_maxnum.toml --only lock,design,bench
  run_after maxnum_source maxnum_top signoff run signoff/rce_maxnum.toml --only lock,design,bench
}

LANES="function_lane partition_lane eco_lane"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

start=$(date +%s)
for name in $LANES; do
  lane "$name"
done
wait

# A lane started inside another is no child of this shell
while read -r name pid; do
  while kill -0 "$pid" 2>/dev/null; do sleep 2; done
done < "$results/lanes"

# A lane that was killed leaves no mark, and the steps it did not reach are
# missing from the list, so it counts as a failed step of its own
passed=0
failed=0
failures=""
while read -r name pid; do
  if [ ! -f "$results/$name.lane" ]; then
    echo "== $name: did not finish"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done < "$results/lanes"

echo
printf "%-16s %-7s %s\n" step result seconds
while read -r name; do
  read -r status seconds < "$results/$name.result"
  printf "%-16s %-7s %s\n" "$name" "$status" "$seconds"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done < <(cat "$results/steps" 2>/dev/null)

total=$(( $(date +%s) - start ))
echo
echo "total time: $total s ($((total / 60)) min $((total % 60)) s)"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
