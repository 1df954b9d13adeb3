#!/bin/bash
# SLVT check on a partition with its RVT cells swapped to SLVT
set -euo pipefail

case_dir=${CASE_DIR:-$BANK_BUILD/tests}
bad_odb=$case_dir/check_slvt_swap.odb
log=$case_dir/check_slvt_swap.log
mkdir -p "$case_dir"

# Write a placed partition with SLVT in place of RVT
echo "Writing the database with the swapped cells"
BANK_ODB=$BANK_BUILD/3_3_place.odb BAD_ODB=$bad_odb openroad -no_init -exit tests/cases/check_slvt_swap.tcl

# Run the check, which must fail on the share
echo "Running the SLVT check on it"
if ODB=$bad_odb openroad -no_init -exit scripts/check_slvt.tcl 2>&1 | tee "$log"; then
  echo "FAIL: the SLVT check passed a partition of SLVT cells"
  exit 1
fi
if ! grep -q "^FAIL slvt: [0-9]* of [0-9]* standard cells are SLVT" "$log"; then
  echo "FAIL: the SLVT check failed, but not on the share"
  exit 1
fi
echo "PASS: the SLVT check rejects a partition of SLVT cells"
