#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# correlate_setup_bad.sh : the correlation must fail without its SPEF
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
reports=$(mktemp -d)

LEVEL=element_partition REPORTS=$reports SPEF=$reports/missing.spef \
  openroad -no_init -exit -threads 4 scripts/correlate_setup.tcl > "$reports/run.log" 2>&1
status=$?
grep -E "correlate_setup" "$reports/run.log"

[ $status -ne 0 ] || { echo "the correlation passed without a SPEF"; exit 1; }
grep -q "missing .*missing.spef" "$reports/run.log" || { echo "the missing SPEF was not named"; exit 1; }
rm -rf "$reports"
echo "missing SPEF seen"
