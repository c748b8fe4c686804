#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_drop_bad.sh : the IR-drop check must fail without its sources
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
reports=$(mktemp -d)

LEVEL=element_partition REPORTS=$reports SOURCES=$reports/missing.sources.toml \
  openroad -no_init -exit -threads 4 scripts/ir_drop.tcl > "$reports/run.log" 2>&1
status=$?
grep -E "ir_drop" "$reports/run.log"

[ $status -ne 0 ] || { echo "the IR-drop check passed without sources"; exit 1; }
grep -q "missing .*missing.sources.toml" "$reports/run.log" || { echo "the missing sources were not named"; exit 1; }
rm -rf "$reports"
echo "missing sources seen"
