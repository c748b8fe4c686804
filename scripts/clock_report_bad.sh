#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_report_bad.sh : the clock report must fail on planted skew and slew
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/clock_bad
openroad -no_init -exit -threads "${THREADS:-2}" tests/cases/clock_bad.tcl > build/clock_bad/plant.log 2>&1 || { echo "could not plant the faults"; exit 1; }
register=$(sed -n 's/^planted register //p' build/clock_bad/plant.log | sed 's/\\//g')

LEVEL=mistassini_dbf ODB=build/clock_bad/6_cts.odb openroad -no_init -exit -threads "${THREADS:-2}" scripts/clock_report.tcl \
  > build/clock_bad/report.log 2>&1
status=$?
grep -E "^(MISS|PASS)|clock_report" build/clock_bad/report.log

# each planted fault must be named, and the report must fail
[ $status -ne 0 ] || { echo "clock report passed on a bad input"; exit 1; }
grep -q "^MISS partition pin spread .* to u_partition2/clk" build/clock_bad/report.log || { echo "late partition pin not seen"; exit 1; }
grep -q "^MISS partition pin slew .* at u_partition2/clk" build/clock_bad/report.log || { echo "slow partition pin edge not seen"; exit 1; }
grep -qF "latest ${register}/CLK" build/clock_bad/report.log || { echo "late register not seen"; exit 1; }
echo "planted faults seen"
