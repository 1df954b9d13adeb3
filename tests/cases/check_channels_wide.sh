#!/bin/bash
# Channel check on a top with a wide plain gap
set -euo pipefail

case_dir=${CASE_DIR:-$TOP_BUILD/tests}
bad_odb=$case_dir/check_channels_wide.odb
log=$case_dir/check_channels_wide.log
mkdir -p "$case_dir"

# Write a placed top whose die reaches 20 um past the east copies
echo "Writing the database with the wider die"
TOP_ODB=$TOP_BUILD/3_3_place.odb BAD_ODB=$bad_odb openroad -no_init -exit tests/cases/check_channels_wide.tcl

# Run the check, which must fail on the two east edge gaps alone
echo "Running the channel check on it"
if ODB=$bad_odb openroad -no_init -exit scripts/check_channels.tcl 2>&1 | tee "$log"; then
  echo "FAIL: the channel check passed a 21 um plain gap"
  exit 1
fi
if ! grep -q "^FAIL channels: 12 gaps, 2 plain ones wider" "$log" || \
   [ "$(grep -c 'east die edge .* plain, too wide' "$log")" -ne 2 ]; then
  echo "FAIL: the channel check failed, but not on the two east edge gaps"
  exit 1
fi
echo "PASS: the channel check rejects a 21 um plain gap at the east edge"
