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

# Copy the RTL and rewrite the selects that Icarus cannot elaborate
# Icarus 13 rejects a part-select of a packed array word picked by a loop variable in procedural code
# (name[i][msb:lsb]), so each is replaced by a cast of the same bits in the copy only.
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl" "$work/rtl"
rewrite() {
  local file=$1 before=$2 after=$3
  if grep -qF -- "$before" "$work/rtl/$file"; then
    local line
    line=$(grep -nF -- "$before" "$work/rtl/$file" | cut -d: -f1 | paste -sd,)
    sed -i "s/$(sed 's/[][\.*^$/]/\\&/g' <<< "$before")/$(sed 's/[\/&]/\\&/g' <<< "$after")/g" "$work/rtl/$file"
    echo "  rtl/$file:$line: $before -> $after"
  fi
}
echo "Rewriting for Icarus in $work/rtl"
rewrite bank/hiz_bank_queue.sv "entries[i][MATCH_W-1:0]" "MATCH_W'(entries[i])"
rewrite bank/hiz_merge_buffer.sv "entry_key[i][SET_W-1:0]" "SET_W'(entry_key[i])"
rewrite top/hiz_response_crossbar.sv "slot[i][3:2]" "2'(slot[i] >> 2)"

# Compile
# The SRAM and register-file models keep their words in four-state variables, so they power up to X.
echo "Compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s hiz_four_state_tb \
    "$work/rtl/hiz_pkg.sv" "$work"/rtl/bank/*.sv "$work"/rtl/top/*.sv "$models"/*.sv \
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
