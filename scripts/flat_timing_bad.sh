#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing_bad.sh : flat timing must fail on a missing SPEF or bad view
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
threads=${THREADS:-4}
reports=$(mktemp -d)

# Missing SPEF
# u_partition2 gets a SPEF that does not exist; the other copies keep theirs.
REPORTS=$reports PARTITION_SPEF_u_partition2=$reports/missing.spef \
  sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$reports/run.log" 2>&1
status=$?
grep -E "flat_timing|missing" "$reports/run.log"

[ $status -ne 0 ] || { echo "flat timing passed without a SPEF for u_partition2"; exit 1; }
grep -q "missing.spef (for u_partition2)" "$reports/run.log" || { echo "the missing SPEF was not named"; exit 1; }
echo "missing SPEF seen"

# Wrong insertion
# A build folder of links to the real one, but for the partition's slow view,
# whose latest clock tree path is made 0.1 ns longer. No hand-off models.
corner=slow_1p08V_125C
mirror=$reports/build
mkdir -p "$mirror/element_partition/views"
for path in tech mistassini_dbf element_partition/8_final.v element_partition/spef; do
  ln -s "$(realpath "$MDBF_BUILD/$path")" "$mirror/$path"
done
for view in "$MDBF_BUILD"/element_partition/views/element_partition_*.lib; do
  ln -s "$(realpath "$view")" "$mirror/element_partition/views/"
done
rm "$mirror/element_partition/views/element_partition_$corner.lib"
tclsh tests/cases/insertion_bad.tcl "$MDBF_BUILD/element_partition/views/element_partition_$corner.lib" \
  "$mirror/element_partition/views/element_partition_$corner.lib" 0.1 || { echo "could not plant the view"; exit 1; }

MDBF_BUILD=$mirror REPORTS=$reports/insertion THREADS=$threads \
  sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$reports/insertion.log" 2>&1
status=$?
grep -E "^flat_timing|view |hand-off" "$reports/insertion.log"

[ $status -ne 0 ] || { echo "flat timing passed on a view 0.1 ns off"; exit 1; }
grep -Eq "^flat_timing: view element_partition_$corner.lib: u_partition[0-3] clk insertion max [0-9.]+ ns against 1\.496" \
  "$reports/insertion.log" || { echo "the view's wrong insertion was not named"; exit 1; }
if grep -q "^flat_timing: fast_1p32V_m40C failed" "$reports/insertion.log"; then
  echo "the fast corner failed as well"
  exit 1
fi
rm -rf "$reports"
echo "missing SPEF and wrong insertion seen"
