#!/bin/bash
# Floorplan check on a partition whose die differs from the frozen outline
set -euo pipefail

bad_odb=$BANK_BUILD/tests/check_floorplan_bank_outline.odb
log=$BANK_BUILD/tests/check_floorplan_bank_outline.log
mkdir -p "$BANK_BUILD/tests/reports"
cp "$BANK_BUILD/reports/floorplan.txt" "$BANK_BUILD/tests/reports/floorplan.txt"

# Write a placed partition with a wider die
echo "Writing the widened database"
BANK_ODB=$BANK_BUILD/3_3_place.odb BAD_ODB=$bad_odb openroad -no_init -exit tests/cases/check_floorplan_bank_outline.tcl

# Run the check, which must fail on the outline
echo "Running the floorplan check on it"
if LEVEL=hiz_bank ODB=$bad_odb openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee "$log"; then
  echo "FAIL: the floorplan check passed a die that differs from the frozen outline"
  exit 1
fi
if ! grep -q "^FAIL outline" "$log"; then
  echo "FAIL: the floorplan check failed, but not on the outline"
  exit 1
fi
echo "PASS: the floorplan check rejects a die that differs from the frozen outline"
