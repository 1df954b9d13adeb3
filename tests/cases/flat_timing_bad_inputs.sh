#!/bin/bash
# Flat timing on a missing parasitics file and on a 300 ps core clock
set -uo pipefail

project_root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=${CASE_DIR:-$project_root/build/flat_cases}/flat_timing_bad_inputs
mkdir -p "$case_dir/missing" "$case_dir/fast_clock"
failed=0

# Run flat timing in the functional session at SS, which must fail with the given line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "Running flat timing with $name"
  env FLAT_SESSIONS=func:SS FLAT_BUILD=$case_dir/$name "$@" bash "$project_root/scripts/flat_timing.sh" 2>&1 \
    | tee "$case_dir/$name/run.log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "FAIL: flat timing passed with $name"
    failed=1
  elif ! grep -Eq "$pattern" "$case_dir/$name/run.log"; then
    echo "FAIL: flat timing failed with $name, but not for that reason"
    failed=1
  else
    echo "PASS: flat timing rejects $name"
  fi
}

# Point the partition parasitics at a file that does not exist
expect_failure missing "^FAIL flat func SS: no file $case_dir/missing/hiz_bank.spef$" \
  FLAT_NO_SPEF=0 FLAT_BANK_SPEF=$case_dir/missing/hiz_bank.spef

# Cut the core clock period to 300 ps in a copy of the functional constraints
sed 's/^create_clock -name core_clk -period 909 /create_clock -name core_clk -period 300 /' \
  "$project_root/constraints/hiz_cache_func.sdc" >"$case_dir/fast_clock/hiz_cache_func.sdc"
if ! grep -q "^create_clock -name core_clk -period 300 " "$case_dir/fast_clock/hiz_cache_func.sdc"; then
  echo "FAIL: the core clock period could not be cut in the copy of the constraints"
  exit 1
fi
expect_failure fast_clock "^FAIL flat func SS: [0-9]+ violating endpoints \(setup -[0-9.]+ ns" \
  FLAT_SDC_DIR=$case_dir/fast_clock

if [ "$failed" -ne 0 ]; then
  echo "FAIL: flat timing accepted a bad input"
  exit 1
fi
echo "PASS: flat timing rejects a missing parasitics file and a 300 ps core clock"
