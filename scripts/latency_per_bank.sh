#!/bin/bash
# Tile test latency per bank
set -uo pipefail

limit=11
build=${LATENCY_BUILD:-build/latency}
threads=${THREADS:-2}

# Read the bank lines and figures of a latency run and judge them
# Every bank must report at most the limit, and every bank the same latency, from the first test to the last.
judge_latency() {
  if [ ! -r "$1" ]; then
    echo "FAIL latency: no log $1"
    return 1
  fi
  awk -v limit=$limit '
    /^INFO bank [0-9]+ latency [0-9]+ to [0-9]+ edges$/ {
      bank = $3; low[bank] = $5; high[bank] = $7; banks++
      printf "bank %d: %d to %d edges\n", bank, $5, $7
    }
    /^FIGURE test_latency_cycles [0-9]+$/ { cycles = $3 }
    /^FIGURE test_latency_spread [0-9]+$/ { spread = $3 }
    END {
      if (banks != 4 || cycles == "" || spread == "") {
        printf "FAIL latency: expected four bank lines and both latency figures, found %d bank lines\n", banks
        exit 1
      }
      least = 1e9; most = 0
      for (bank = 0; bank < 4; bank++) {
        if (!(bank in low) || low[bank] > high[bank]) {
          printf "FAIL latency: bank %d has no measured test\n", bank
          exit 1
        }
        if (low[bank] < least) least = low[bank]
        if (high[bank] > most) most = high[bank]
      }
      if (most != cycles || most - least != spread) {
        printf "FAIL latency: the bank lines (%d to %d edges) disagree with the figures (%d, spread %d)\n", least, most, cycles, spread
        exit 1
      }
      figure = sprintf("%d to %d edges over the four banks (at most %d, equal in every bank)", least, most, limit)
      if (most > limit) { print "FAIL latency: " figure ", the limit is exceeded"; exit 1 }
      if (least != most) { print "FAIL latency: " figure ", the banks differ"; exit 1 }
      print "PASS latency: " figure
    }' "$1"
}

# Judge a given log alone
if [ -n "${LATENCY_LOG:-}" ]; then
  echo "Reading the latency run in $LATENCY_LOG"
  judge_latency "$LATENCY_LOG"
  exit
fi

# Build the bench with the sign-off tool's Verilator options
echo "Building the bench in $build"
mkdir -p "$build"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module hiz_cache_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  -Itb -Irtl -Irtl/bank -Irtl/top models/*.sv rtl/hiz_pkg.sv rtl/bank/*.sv rtl/top/*.sv \
  tb/hiz_ref_pkg.sv tb/hiz_axi_memory.sv tb/hiz_cache_tb.sv > "$build/build.log" 2>&1 &&
  make -s -C "$build/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "FAIL latency: the bench did not build, see $build/build.log"
  exit 1
fi

# Run the latency test
echo "Running +test=latency"
log=$build/latency.log
timeout 300 "$build/obj/bench" +verilator+seed+1 +test=latency +period_ns=0.909 > "$log" 2>&1
status=$?
grep -E "^(FIGURE test_latency|BENCH)" "$log"

# Judge the run, then its figures
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
  grep "^INFO bank" "$log"
  echo "FAIL latency: the bench run did not pass (exit $status), see $log"
  exit 1
fi
judge_latency "$log"
