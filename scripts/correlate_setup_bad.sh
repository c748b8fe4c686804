#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# correlate_setup_bad.sh : the correlation must fail on a bad SPEF
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
threads="${THREADS:-4}"
reports=$(mktemp -d)
slow=slow_1p08V_125C

# Run the partition's correlation on one SPEF, expecting a broken run (1)
# whose message matches a pattern.
expect_broken() {
  local case=$1 spef=$2 pattern=$3
  LEVEL=element_partition REPORTS=$reports/$case SPEF=$spef \
    openroad -no_init -exit -threads "$threads" scripts/correlate_setup.tcl > "$reports/$case.log" 2>&1
  local status=$?
  grep -E "correlate_setup" "$reports/$case.log"
  [ $status -eq 1 ] || { echo "$case: exit status $status, not 1"; exit 1; }
  grep -qE "$pattern" "$reports/$case.log" || { echo "$case: no message matching '$pattern'"; exit 1; }
  echo "$case seen"
}

# Missing SPEF
expect_broken missing_spef "$reports/missing.spef" "missing .*missing.spef"

# SPEF naming a net that the database does not hold
source_spef=$MDBF_BUILD/element_partition/spef/$slow.spef
[ -f "$source_spef" ] || { echo "no $source_spef to alter"; exit 1; }
sed 's/^\*1 _00000_$/*1 no_such_net/' "$source_spef" > "$reports/unknown_net.spef"
grep -q '^\*1 no_such_net$' "$reports/unknown_net.spef" || { echo "the net was not renamed"; exit 1; }
expect_broken unknown_net "$reports/unknown_net.spef" "warnings reading unknown_net.spef.*net no_such_net not found"

rm -rf "$reports"
