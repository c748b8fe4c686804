#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_targets_bad.sh : the target check must fail on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

openroad -no_init -exit tests/cases/targets_bad.tcl > build/targets_bad.log 2>&1 || { echo "could not plant the faults"; exit 1; }

LEVEL=element_partition ODB=build/targets_bad/5_place.odb FLOORPLAN_ODB=build/targets_bad/3_floorplan.odb \
  openroad -no_init -exit scripts/check_targets.tcl > build/targets_bad/check.log 2>&1
status=$?
cat build/targets_bad/check.log | grep -E "MISS|targets checked"

# each planted fault must be named, and the check must fail
[ $status -ne 0 ] || { echo "check passed on a bad input"; exit 1; }
grep -q "is R0, planned R90" build/targets_bad/check.log || { echo "rotation not seen"; exit 1; }
grep -q "pin elem0_i\[0\] is on the north edge" build/targets_bad/check.log || { echo "pin side not seen"; exit 1; }
grep -q "chain .* forks or stops" build/targets_bad/check.log || { echo "broken chain not seen"; exit 1; }
grep -q "rows, .* put the core at" build/targets_bad/check.log || { echo "extra rows not seen"; exit 1; }
echo "planted faults seen"
