#!/bin/bash
# Flat timing of both levels
set -uo pipefail

project_root=$(cd "$(dirname "$0")/.." && pwd)
build=${FLAT_BUILD:-$project_root/build/flat}
bank_build=${BANK_BUILD:-$project_root/build/hiz_bank}
top_build=${TOP_BUILD:-$project_root/build/hiz_cache}
sessions=${FLAT_SESSIONS:-func:SS func:FF shift:SS shift:FF}
threads=${THREADS:-4}
export PROJECT_ROOT=$project_root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_BUILD=$build
export FLAT_BANK_NETLIST=${FLAT_BANK_NETLIST:-$bank_build/final.v}
export FLAT_BANK_SPEF=${FLAT_BANK_SPEF:-$bank_build/final.spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_build/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_build/final.spef}
export FLAT_SDC_DIR=${FLAT_SDC_DIR:-$project_root/constraints}
mkdir -p "$build"
rm -f "$build"/flat_*.tsv "$build"/flat_*.log "$build"/clock_tree.tsv

if [ "${FLAT_NO_SPEF:-0}" = 1 ]; then
  echo "FLAT_NO_SPEF=1: no parasitics are read, so every figure is unannotated and only serves development"
fi

# Run one session a mode and corner, each on one thread
# The clock tree check runs inside the functional session at SS.
run_session() {
  local mode=${1%:*} corner=${1#*:}
  local check=0
  [ "$1" = func:SS ] && check=1
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCK_CHECK=$check \
    sta -threads 1 -no_splash -no_init -exit "$project_root/scripts/flat_timing.tcl" \
    >"$build/flat_${mode}_${corner}.log" 2>&1
  local status=$?
  echo "session $mode $corner ended with status $status, log $build/flat_${mode}_${corner}.log"
  return $status
}

echo "Timing sessions $sessions, $threads at a time, in $build"
running=0
for session in $sessions; do
  if [ "$running" -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "starting session ${session/:/ }"
  run_session "$session" &
  running=$((running + 1))
done
wait

# Collect the session results
failed=0
summary=$build/flat_timing.tsv
printf 'mode\tcorner\tsetup_ns\thold_ns\ttns_ns\tviolators\tparasitics\n' >"$summary"
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$build/flat_${mode}_${corner}.log
  grep -h "^FAIL \|^CLOCK " "$log"
  if ! grep -q "^FLAT $mode $corner " "$log"; then
    if ! grep -q "^FAIL " "$log"; then
      echo "FAIL flat $mode $corner: the session gave no result, last lines of $log:"
      tail -n 5 "$log" | sed 's/^/  /'
    fi
    failed=1
    continue
  fi
  grep "^FLAT $mode $corner " "$log"
  cat "$build/flat_${mode}_${corner}.tsv" >>"$summary"
  grep -q "^PASS flat $mode $corner" "$log" || failed=1
done

# Collect the clock tree check
case " $sessions " in
  *" func:SS "*)
    if grep -q "^PASS clock_tree" "$build/flat_func_SS.log"; then
      grep -h "^PASS clock_tree" "$build/flat_func_SS.log"
    else
      grep -q "^FAIL clock_tree" "$build/flat_func_SS.log" || echo "FAIL clock_tree: the check gave no result"
      failed=1
    fi
    ;;
  *)
    echo "FAIL clock_tree: not run, because the functional session at SS is not among the sessions"
    failed=1
    ;;
esac

echo "summary in $summary"
if [ "${FLAT_NO_SPEF:-0}" = 1 ]; then
  echo "FAIL flat timing: run without parasitics (FLAT_NO_SPEF=1), which is never a pass"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL flat timing"
  exit 1
fi
echo "PASS flat timing: every session and the clock tree check passed"
