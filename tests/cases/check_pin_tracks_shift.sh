#!/bin/bash
# Pin track check on a top with one copy off the tracks
set -euo pipefail

case_dir=${CASE_DIR:-$TOP_BUILD/tests}
bad_odb=$case_dir/check_pin_tracks_shift.odb
log=$case_dir/check_pin_tracks_shift.log
mkdir -p "$case_dir"

# Write a placed top with u_bank2 half a track away from its place
echo "Writing the database with the shifted copy"
TOP_ODB=$TOP_BUILD/3_3_place.odb BAD_ODB=$bad_odb openroad -no_init -exit tests/cases/check_pin_tracks_shift.tcl

# Run the check, which must fail on every pin of u_bank2 and on no other copy
echo "Running the pin track check on it"
if ODB=$bad_odb openroad -no_init -exit scripts/check_pin_tracks.tcl 2>&1 | tee "$log"; then
  echo "FAIL: the pin track check passed a copy off the tracks"
  exit 1
fi
if ! grep -q "^FAIL pin tracks: 572 of 2288 " "$log" || ! grep -q "u_bank2 *M4 *336 pins, *336 off track" "$log" || \
   ! grep -q "u_bank2 *M5 *236 pins, *236 off track" "$log"; then
  echo "FAIL: the pin track check failed, but not on the pins of u_bank2 alone"
  exit 1
fi
echo "PASS: the pin track check rejects u_bank2 moved half a track"
