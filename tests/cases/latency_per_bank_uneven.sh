#!/bin/bash
# Latency judgement on a run in which one bank is an edge slower
set -euo pipefail

case_dir=${CASE_DIR:-build/tests}
log=$case_dir/latency_per_bank_uneven.log
mkdir -p "$case_dir"

# Judge the written log, in which bank 2 takes 10 edges and the others 9
echo "Judging a latency run with bank 2 at 10 edges"
if LATENCY_LOG=tests/cases/latency_per_bank_uneven.log bash scripts/latency_per_bank.sh 2>&1 | tee "$log"; then
  echo "FAIL: the latency judgement passed banks of 9 and 10 edges"
  exit 1
fi
if ! grep -q "^FAIL latency: 9 to 10 edges .*, the banks differ$" "$log"; then
  echo "FAIL: the latency judgement failed, but not on the differing banks"
  exit 1
fi
echo "PASS: the latency judgement rejects banks of 9 and 10 edges"
