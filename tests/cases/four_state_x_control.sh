#!/bin/bash
# Four-state simulation of RTL with a valid flop left out of reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${TEST_WORK:-$root/build/tests/four_state_x_control}")
log=$work/four_state.log
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL and drop the reset of the test ports' result valid
echo "Removing the reset of rsp_valid in a copy of hiz_test_front_end.sv"
cp -r "$root/rtl" "$work/rtl"
sed -i '/rsp_valid <= 1.b0;/d' "$work/rtl/top/hiz_test_front_end.sv"
if diff -q "$root/rtl/top/hiz_test_front_end.sv" "$work/rtl/top/hiz_test_front_end.sv" > /dev/null; then
  echo "FAIL: the reset of rsp_valid was not found"
  exit 1
fi

# Run the four-state simulation, which must fail on both result valids
echo "Running the four-state simulation on the copy"
if RTL_DIR=$work/rtl FOUR_STATE_WORK=$work/sim bash "$root/scripts/four_state.sh" 2>&1 | tee "$log"; then
  echo "FAIL: the four-state simulation passed a result valid without reset"
  exit 1
fi
status=0
grep -q "^FOUR STATE FAIL: unknown outputs" "$log" || { echo "FAIL: no failure on unknown outputs"; status=1; }
for port in t0 t1; do
  grep -q "${port}_rsp_valid is X or Z" "$log" || { echo "FAIL: ${port}_rsp_valid was not reported"; status=1; }
done
[ $status -eq 0 ] && echo "PASS: the four-state simulation finds the result valid that leaves reset unknown"
exit $status
