#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing_bad.sh : flat timing must fail without one copy's SPEF
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
reports=$(mktemp -d)

# u_partition2 gets a SPEF that does not exist; the other copies keep theirs.
REPORTS=$reports PARTITION_SPEF_u_partition2=$reports/missing.spef \
  sta -no_init -exit -threads 4 scripts/flat_timing.tcl > "$reports/run.log" 2>&1
status=$?
grep -E "flat_timing|missing" "$reports/run.log"

[ $status -ne 0 ] || { echo "flat timing passed without a SPEF for u_partition2"; exit 1; }
grep -q "missing.spef (for u_partition2)" "$reports/run.log" || { echo "the missing SPEF was not named"; exit 1; }
rm -rf "$reports"
echo "missing SPEF seen"
