#!/bin/bash
# Clock tree check on a top netlist with one register clocked late
set -uo pipefail

project_root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=${CASE_DIR:-$project_root/build/flat_cases}/clock_tree_late_register
top_build=${TOP_BUILD:-$project_root/build/hiz_cache}
netlist=${FLAT_TOP_NETLIST:-$top_build/final.v}
spef=${FLAT_TOP_SPEF:-$top_build/final.spef}
log=$case_dir/run.log
mkdir -p "$case_dir"

# Clock one top register through 16 extra buffers
# The first buffer takes the register's place on its clock net, in the parasitics too, so every net stays annotated.
echo "Writing the top netlist with one register behind a buffer chain"
spef_options=()
if [ "${FLAT_NO_SPEF:-0}" != 1 ]; then
  spef_options=(--spef "$spef" --spef-out "$case_dir/hiz_cache.spef")
fi
if ! moved=$(python3 "$project_root/tests/cases/clock_tree_late_register.py" --netlist "$netlist" \
  --netlist-out "$case_dir/hiz_cache.v" "${spef_options[@]}"); then
  echo "FAIL: the case inputs could not be written"
  exit 1
fi
register=${moved% *}
echo "Moved the clock pin of $register"

# Run the functional session at SS, which must fail the clock tree check at that register
echo "Running flat timing on it"
FLAT_SESSIONS=func:SS FLAT_BUILD=$case_dir FLAT_TOP_NETLIST=$case_dir/hiz_cache.v \
  FLAT_TOP_SPEF=$case_dir/hiz_cache.spef bash "$project_root/scripts/flat_timing.sh" 2>&1 | tee "$log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "FAIL: flat timing passed a register clocked through 16 extra buffers"
  exit 1
fi
if ! grep -F "$register/CLK" "$log" | grep -Eq "^FAIL clock_tree: \S+ (insertion|skew) .* above [0-9]+ ps$"; then
  echo "FAIL: flat timing failed, but not on the clock of $register"
  exit 1
fi
echo "PASS: the clock tree check rejects $register clocked through 16 extra buffers"
