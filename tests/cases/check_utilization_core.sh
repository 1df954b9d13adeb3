#!/bin/bash
# Utilization check on a partition with too large a core
set -euo pipefail

case_dir=${CASE_DIR:-$BANK_BUILD/tests}
bad_odb=$case_dir/check_utilization_core.odb
log=$case_dir/check_utilization_core.log
mkdir -p "$case_dir"

# Write a placed partition whose core is 40 rows taller
echo "Writing the database with the taller core"
BANK_ODB=$BANK_BUILD/3_3_place.odb BAD_ODB=$bad_odb openroad -no_init -exit tests/cases/check_utilization_core.tcl

# Run the check, which must fail on the utilization figure
echo "Running the utilization check on it"
if ODB=$bad_odb openroad -no_init -exit scripts/check_utilization.tcl 2>&1 | tee "$log"; then
  echo "FAIL: the utilization check passed a core 40 rows too tall"
  exit 1
fi
if ! grep -q "^FAIL utilization: [0-9.]*% of the core" "$log"; then
  echo "FAIL: the utilization check failed, but not on its figure"
  exit 1
fi
echo "PASS: the utilization check rejects a core 40 rows too tall"
