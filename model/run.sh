#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL: rumur is not installed (Debian package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL: no C compiler"; exit 1; }

time_limit=300
failures=0

# Generate, compile and run one verifier, leaving its log in $out/NAME.log
run_verifier() {
  local name=$1 source=$2
  rumur --quiet --threads 1 --pack-state off --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"
  local status=0
  local start=$SECONDS
  timeout "$time_limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
  echo "$((SECONDS - start))" >"$out/$name.seconds"
  return "$status"
}

# Print the explored state count of a finished run
summary() {
  grep -E "states, .* rules fired" "$out/$1.log" | sed -E 's/^[[:space:]]*//; s/ in [0-9]+s\.$//' || echo "no summary"
}

# Check a model that must pass
check_model() {
  local name=$1
  echo "== $name: checking"
  local status=0
  run_verifier "$name" "$root/model/hiz_$name.m" || status=$?
  if [[ $status -eq 124 ]]; then
    echo "FAIL $name: time-out after ${time_limit} s"
    failures=$((failures + 1))
  elif [[ $status -ne 0 ]] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: exit status $status"
    grep -E "failed|violated|deadlock|error" "$out/$name.log" | head -5 || true
    failures=$((failures + 1))
  else
    echo "PASS $name: $(summary "$name"), $(cat "$out/$name.seconds") s"
  fi
}

# Clear one rule switch and check that the model then finds its counterexample
check_counterexample() {
  local model=$1 switch=$2 expected=$3
  local name="${model}_without_${switch,,}"
  echo "== $name: expecting \"$expected\""
  sed "s/^  $switch: true;/  $switch: false;/" "$root/model/hiz_$model.m" >"$out/$name.m"
  if cmp -s "$root/model/hiz_$model.m" "$out/$name.m"; then
    echo "FAIL $name: switch $switch not found"
    failures=$((failures + 1))
    return
  fi
  local status=0
  run_verifier "$name" "$out/$name.m" || status=$?
  if [[ $status -eq 124 ]]; then
    echo "FAIL $name: time-out after ${time_limit} s"
    failures=$((failures + 1))
  elif grep -qF "$expected" "$out/$name.log"; then
    # keep the trace without the fields that only return to undefined
    sed -n '/error trace for the error/,/End of the error trace/p' "$out/$name.log" \
      | grep -v ':Undefined$' >"$out/$name.trace"
    echo "PASS $name: found after $(summary "$name"), $(grep -c '^Rule' "$out/$name.trace") steps, trace in build/model/$name.trace"
  else
    echo "FAIL $name: expected counterexample not found (exit status $status)"
    grep -E "failed|violated|deadlock|error" "$out/$name.log" | head -5 || true
    failures=$((failures + 1))
  fi
}

# Checked models
check_model messages
check_model bank_pipeline

# Message rules
check_counterexample messages TOP_DELETES_STALE_MISS "second read of a line that the bank holds"
check_counterexample messages FREE_ON_WRITE_RESPONSE "read issued for a line whose write is not acknowledged"
check_counterexample messages SEARCH_EVICT_QUEUE "read issued for a line whose write is not acknowledged"
check_counterexample messages WRITE_IN_AGE_ORDER "line not cached has its newest copy outside"

# Pipeline rules
check_counterexample bank_pipeline FILL_WAITS_FOR_UPDATES "merge entry points at its own way"
check_counterexample bank_pipeline FILL_BLOCKS_NEW_UPDATES "fill read issues within the wait limit"
check_counterexample bank_pipeline VICTIM_SKIPS_MERGES "no update lost once the bank is idle"
check_counterexample bank_pipeline VICTIM_SKIPS_FILLS "no update lost once the bank is idle"
check_counterexample bank_pipeline ENTRY_KEPT_FOR_WINDOW "test sees a copy older than an earlier update"
check_counterexample bank_pipeline MERGE_REARMS_WRITE "no update lost once the bank is idle"
check_counterexample bank_pipeline TEST_WAITS_FOR_UPDATE "test sees a copy older than an earlier update"
check_counterexample bank_pipeline STALE_TEST_MISS_DROPPED "miss sent for a line that the bank holds"

if [[ $failures -ne 0 ]]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
