#!/usr/bin/env bash
# =============================================================================
# run.sh                   Build and check the Murphi protocol models
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=$root/build/formal
limit=300
run_pass=1
run_fail=1
write_cases=0

while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail-variant) run_pass=0 ;;
    --pass-only)           run_fail=0 ;;
    --write-cases)         write_cases=1 ;;
    --build)               build=$2; shift ;;
    *) echo "run.sh: unknown option $1" >&2
       echo "usage: run.sh [--pass-only | --expect-fail-variant] [--write-cases] [--build DIR]" >&2
       exit 2 ;;
  esac
  shift
done

for tool in rumur cc timeout awk sed; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (Debian package rumur provides rumur)" >&2
    exit 2
  fi
done

mkdir -p "$build"
failures=0
summary=()

# -----------------------------------------------------------------------------
# Counterexample as a cycle table
# -----------------------------------------------------------------------------

# Reads a full Rumur trace of rce_issue.m and prints one block per cycle:
# the inputs of the cycle and what the slice did in it.
cycle_table() {
  awk '
    function name(a) { return (a == 0) ? "A0" : (a == 1) ? "A1" : (a == 2) ? "B0" : "C0" }
    function sector_name(e, s,   l) {
      l = state["table[" e "].line"]
      if (l == "" || l == "Undefined") l = before["table[" e "].line"]
      if (l == "" || l == "Undefined") return "?"
      return (l == 0) ? "A" s : (l == 1) ? "B0" : "C0"
    }
    function kind_text(k) {
      return (k == "SLOT0") ? "slot-0 replay" : (k == "SLOT1") ? "slot-1 replay" : \
             (k == "DEPENDENT") ? "dependent issue" : "live issue"
    }
    function source_text(s) {
      return (s == "FROM_FILL") ? "old value from the fill" : \
             (s == "FROM_BUFFER") ? "old value from the result buffer" : "old value forwarded"
    }
    function emit(text) { events = events sprintf("%-38s%s\n", (events == "" ? line : ""), text) }
    function report(   e, s, k, key, id, t, h) {
      events = ""
      line = sprintf("%5d  %-7s %-9s %-7s", cycle, arrive, ready, fill)
      if (state["next_update"] != before["next_update"]) {
        id = state["head_id"]
        emit("u" id " to " name(state["update_address[" id "]"]) " enters the FIFO head")
      }
      for (e = 0; e < 2; e++) {
        if (before["table[" e "].valid"] == "false" && state["table[" e "].valid"] == "true")
          emit("entry " e " allocated")
        for (s = 0; s < 2; s++) {
          key = "table[" e "].sector[" s "]."
          if (state[key "parked0"] != before[key "parked0"] && state[key "parked0"] != "Undefined")
            emit("u" state[key "parked0"] " parks in slot 0 of " sector_name(e, s))
          if (state[key "parked1"] != before[key "parked1"] && state[key "parked1"] != "Undefined")
            emit("u" state[key "parked1"] " parks in slot 1 of " sector_name(e, s))
          if (state[key "read"] == "READ_PENDING" && before[key "read"] != "READ_PENDING")
            emit("read of " sector_name(e, s) " sent")
        }
      }
      for (h = 0; h < 4; h++) {
        key = "hold[" h "]."
        if (state[key "full"] == "true" && (before[key "full"] != "true" || \
            state[key "entry"] != before[key "entry"] || state[key "sector"] != before[key "sector"]))
          emit("fill of " sector_name(state[key "entry"], state[key "sector"]) " taken into holding entry " h)
      }
      if (state["pipe[1].valid"] == "true") {
        t = "u" state["pipe[1].id"] " " kind_text(state["pipe[1].kind"]) ", result entry " \
            state["pipe[1].index"] ", " source_text(state["pipe[1].source"])
        if (state["pipe[1].source"] == "FROM_FILL") t = t " (holding entry " state["pipe[1].hold"] ")"
        emit(t)
      }
      if (state["hold_pick"] != before["hold_pick"]) {
        h = state["hold_pick"]
        if (h == "Undefined") emit("no fill picked")
        else emit("fill of " sector_name(state["hold[" h "].entry"], state["hold[" h "].sector"]) " in holding entry " h " picked")
      }
      if (state["reservation[5]"] == "FOR_SLOT1") emit("ALU slot five cycles ahead reserved for slot 1")
      if (state["reservation[5]"] == "FOR_HEAD")  emit("ALU slot five cycles ahead reserved for the head")
      if (state["reserved"] != before["reserved"]) emit("result entries reserved: " state["reserved"])
      for (k = 0; k < 4; k++)
        if (before["result[" k "].state"] == "RESULT_ALU" && state["result[" k "].state"] == "RESULT_FULL")
          emit("result of u" state["result[" k "].value"] " written to result entry " k)
      if (state["retired"] != before["retired"])
        emit("writeback of u" before["result[" before["send_next"] "].value"] " accepted")
      for (e = 0; e < 2; e++)
        if (before["table[" e "].valid"] == "true" && state["table[" e "].valid"] == "false")
          emit("entry " e " retires")
      if (before["head_valid"] == "true" && state["head_valid"] == "true" && before["head_id"] == state["head_id"])
        emit("u" state["head_id"] " stalls at the FIFO head")
      if (events == "") emit("")
    }
    /^Startstate/ { in_state = 1; next }
    /^Rule "cycle"/ {
      split($0, f, /[:,] */)
      arrive = (f[3] + 0 == 0) ? "-" : name(f[3] - 1)
      ready = (f[5] == "true") ? "1" : "0"
      for (k in state) before[k] = state[k]
      fill = (f[7] + 0 == 0) ? "-" : sector_name(int((f[7] - 1) / 2), (f[7] - 1) % 2)
      printf "%s", pending
      pending = ""
      in_state = 1
      next
    }
    /^----------/ {
      if (started) { report(); pending = events; cycle++ }
      started = 1
      in_state = 0
      next
    }
    # An invariant fails in the state after the last cycle, an assertion
    # inside the last cycle, whose state the trace then repeats unchanged.
    /^End of the error trace/ {
      cycle--
      if (message ~ /^invariant/) {
        printf "%s", pending
        printf "%-38s%s\n", "", "check fails after the cycle: " message
      } else {
        line = sprintf("%5d  %-7s %-9s %-7s", cycle, arrive, ready, fill)
        printf "%-38s%s\n", line, "check fails: " message
      }
      exit
    }
    /error trace for the error/ { getline; getline; message = $0; sub(/^[ \t]+/, "", message); sub(/^Assertion failed: [^:]*:[0-9.-]*: /, "", message) }
    in_state && /^[a-z_]+[][a-z0-9_.]*:/ {
      k = substr($0, 1, index($0, ":") - 1)
      state[k] = substr($0, index($0, ":") + 1)
    }
    BEGIN {
      cycle = 0
      printf "%5s  %-7s %-9s %-7s %s\n", "cycle", "arrive", "wb_ready", "fill", "slice"
    }
  ' "$1" | sed 's/ *$//'
}

# -----------------------------------------------------------------------------
# Build and run one model
# -----------------------------------------------------------------------------

# check NAME SOURCE EXPECT [CONSTANT]
# EXPECT is "pass", or the failure message that the counterexample must end in.
# CONSTANT names a rule of rce_issue.m that the variant turns off.
check() {
  local name=$1 source=$2 expect=$3 constant=${4:-}
  local model=$build/$name.m
  local log=$build/$name.log
  local start end result states

  cp "$source" "$model"
  if [ -n "$constant" ]; then
    sed -i -E "s/^(  $constant +: )true;/\1false;/" "$model"
    if ! grep -Eq "^  $constant +: false;" "$model"; then
      echo "$name: constant $constant not found in $source" >&2
      failures=$((failures + 1))
      summary+=("$(printf '%-22s %-58s %s' "$name" "$expect" "SETUP ERROR")")
      return
    fi
  fi

  echo "$name: rumur"
  if ! rumur --threads 1 --deadlock-detection stuck --counterexample-trace full \
             --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log" >&2
    failures=$((failures + 1))
    summary+=("$(printf '%-22s %-58s %s' "$name" "$expect" "RUMUR ERROR")")
    return
  fi

  echo "$name: cc"
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log" >&2
    failures=$((failures + 1))
    summary+=("$(printf '%-22s %-58s %s' "$name" "$expect" "CC ERROR")")
    return
  fi

  echo "$name: checking, limit $limit s, log in $log"
  start=$(date +%s)
  timeout $limit "$build/$name" > "$log" 2>&1
  rc=$?
  end=$(date +%s)
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -1)

  if [ $rc -eq 124 ]; then
    result="TIMEOUT"
  elif [ "$expect" = "pass" ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then result="PASS"; else result="FAIL"; fi
  else
    if [ $rc -ne 0 ] && grep -A2 "error trace for the error" "$log" | grep -qF "$expect"; then
      result="PASS"
      cycle_table "$log" > "$build/$name.cycles.txt"
    else
      result="FAIL"
    fi
  fi

  [ "$result" = "PASS" ] || failures=$((failures + 1))
  summary+=("$(printf '%-22s %-58s %-7s %10s states %5d s' "$name" "$expect" "$result" "${states:-?}" $((end - start)))")
}

# -----------------------------------------------------------------------------
# Models with the specified rules, which must pass
# -----------------------------------------------------------------------------

if [ $run_pass -eq 1 ]; then
  check rce_messages "$root/formal/rce_messages.m" pass
  check rce_issue    "$root/formal/rce_issue.m"    pass
fi

# -----------------------------------------------------------------------------
# Issue pipeline with one rule removed, which must give its counterexample
# -----------------------------------------------------------------------------

if [ $run_fail -eq 1 ]; then
  check rce_issue_no_reserve "$root/formal/rce_issue.m" \
    "slot-1 replay due with no free result entry" RESERVE_AT_FILL
  check rce_issue_no_guard   "$root/formal/rce_issue.m" \
    "parked slot 1 has a fill coming or a reserved replay" PARK_GUARD
  check rce_issue_hold_reuse "$root/formal/rce_issue.m" \
    "old value is not the previous update of the sector" HOLD_KEPT
fi

# -----------------------------------------------------------------------------
# Counterexamples as test cases
# -----------------------------------------------------------------------------

# write_case CASE VARIANT CONSTANT DESCRIPTION
write_case() {
  local file=$root/tests/cases/model_$1.txt
  if [ ! -s "$build/$2.cycles.txt" ]; then
    echo "run.sh: no counterexample for $2, $file not written" >&2
    failures=$((failures + 1))
    return
  fi
  {
    echo "# ============================================================================="
    printf '# %-24s %s\n' "model_$1.txt" "$4"
    echo "# ============================================================================="
    echo "# Generated by formal/run.sh --write-cases from the Rumur counterexample of"
    echo "# formal/rce_issue.m with $3 set to false."
    echo "# The model has two table entries, two result entries and two holding"
    echo "# entries. A0 and A1 are the two sectors of one line, B0 and C0 sectors of"
    echo "# two other lines. Each cycle lists its inputs and what the slice did in"
    echo "# it. An update that arrives in cycle c is the FIFO head in cycle c+1. A"
    echo "# fill transferred in cycle c can be picked at the end of cycle c+1 and"
    echo "# replay from cycle c+2."
    echo
    cat "$build/$2.cycles.txt"
  } > "$file"
  echo "wrote $file"
}

if [ $write_cases -eq 1 ] && [ $run_fail -eq 1 ]; then
  write_case slot1_room  rce_issue_no_reserve RESERVE_AT_FILL "Slot-1 replay finds no result entry"
  write_case slot1_park  rce_issue_no_guard   PARK_GUARD      "Slot-1 park in the fill cycle"
  write_case hold_reuse  rce_issue_hold_reuse HOLD_KEPT       "Holding entry refilled before its operand read"
fi

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

echo
printf '%-22s %-58s %s\n' "model" "expected" "result"
for line in "${summary[@]}"; do
  echo "$line"
done

if [ $failures -ne 0 ]; then
  echo "run.sh: $failures check(s) failed"
  exit 1
fi
echo "run.sh: all checks passed"
