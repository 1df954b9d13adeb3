#!/bin/bash
# Four-state reset simulation of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${RTL_DIR:-$root/rtl}")
models=$(realpath -m "${MODELS_DIR:-$root/models}")
work=$(realpath -m "${FOUR_STATE_WORK:-$root/build/four_state}")
start=$SECONDS

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

echo "Rule: every valid, ready and response output of hiz_cache and scan_out must be 0 or 1 in reset and after it."
echo "A data output may be X or Z only while the valid that qualifies it is low."

# Check tools and sources
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$rtl/hiz_pkg.sv" "$root/tb/four_state/hiz_four_state_tb.sv"; do
  [ -s "$file" ] || fail "missing $file"
done
ls "$rtl"/bank/*.sv "$rtl"/top/*.sv "$models"/*.sv > /dev/null || fail "missing RTL or SRAM models"

# Prepare the work folder
rm -rf "$work"
mkdir -p "$work"

# Compile
# The SRAM and register-file models keep their words in four-state variables, so they power up to X.
echo "Compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s hiz_four_state_tb \
    "$rtl/hiz_pkg.sv" "$rtl"/bank/*.sv "$rtl"/top/*.sv "$models"/*.sv \
    "$root/tb/four_state/hiz_four_state_tb.sv" > "$work/compile.log" 2>&1; then
  grep -E "error|syntax" "$work/compile.log" | head -20
  fail "Icarus could not compile the design, see $work/compile.log"
fi

# Run
echo "Simulating"
log=$work/four_state.log
status=0
vvp -n "$work/four_state.vvp" > "$log" 2>&1 || status=$?
cat "$log"
grep -q "^FOUR STATE FAIL" "$log" && fail "unknown outputs in or after reset, see $log"

# Allow RTL assertion messages only before the first release, while the design still holds power-up X
read -r early late < <(awk '/^Both resets released/ { released = 1 } /^ERROR:/ { if (released) late++; else early++ }
  END { print early + 0, late + 0 }' "$log")
echo "RTL assertion messages: $early before the first release of the resets, $late after it"
[ "$late" -eq 0 ] || fail "RTL assertions failed after reset, see $log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $log"
grep -q "^FOUR STATE PASS" "$log" || fail "no result line in $log"

echo "Four-state simulation took $((SECONDS - start)) s"
echo "FOUR STATE PASS"
