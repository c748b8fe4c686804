#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# model_check_bad.sh : model check must fail on a planted model
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
corner=slow_1p08V_125C
work=$(mktemp -d)

tclsh tests/cases/model_check_bad.tcl "$MDBF_BUILD/mistassini_dbf/views/mistassini_dbf_$corner.lib" \
  "$work/mistassini_dbf_$corner.lib" || { echo "could not plant the faults"; exit 1; }

MODEL_DIR=$work REPORTS=$work CORNERS=$corner \
  sta -no_init -exit -threads "${THREADS:-2}" scripts/model_check.tcl > "$work/run.log" 2>&1
status=$?
grep -E "ring_in_valid|ring_out_valid|faults at" "$work/run.log"

# the check must fail, and name both planted faults
[ $status -ne 0 ] || { echo "model check passed on a planted model"; exit 1; }
grep -q "ring_in_valid setup: absent from the model session" "$work/run.log" || { echo "missing pin not seen"; exit 1; }
grep -Eq "ring_out_valid setup: model .* 1\.[0-9]+ ns optimistic" "$work/run.log" || { echo "fast output not seen"; exit 1; }
rm -rf "$work"
echo "planted faults seen"
