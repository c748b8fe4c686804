#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# model_check_bad.sh : model check must fail on a planted model
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export MDBF_BUILD="${MDBF_BUILD:-build}"
export LEVEL="${LEVEL:-mistassini_dbf}"
export MODE="${MODE:-func}"
corner=${CORNER:-slow_1p08V_125C}
work=$(mktemp -d)

# The flow writes no shift view, so a shift model is planted in copies of
# the hand-off model and its early copy.
model=$LEVEL
source=$MDBF_BUILD/$LEVEL/views/${LEVEL}_$corner.lib
early_source=""
if [ "$MODE" = shift ]; then
  model=${LEVEL}_shift
  source=$MDBF_BUILD/handoff/$LEVEL/lib/${model}_$corner.lib
  early_source=$MDBF_BUILD/handoff/$LEVEL/lib/${model}_early_$corner.lib
fi

# A pin left out, an output 1 ns faster, and an early copy whose output is
# 1 ns slower
case $LEVEL in
  mistassini_dbf)    dropped=ring_in_valid; faster=ring_out_valid; later="ring_out_data[0]" ;;
  element_partition) dropped=cfg_valid;     faster=tap_valid;      later=cfg_rvalid ;;
  *) echo "unknown LEVEL $LEVEL"; exit 1 ;;
esac

tclsh tests/cases/model_check_bad.tcl "$source" \
  "$work/${model}_$corner.lib" "$dropped" "$faster" "$work/${model}_early_$corner.lib" "$later" \
  $early_source || { echo "could not plant the faults"; exit 1; }

MODEL_DIR=$work REPORTS=$work CORNERS=$corner \
  sta -no_init -exit -threads "${THREADS:-2}" scripts/model_check.tcl > "$work/run.log" 2>&1
status=$?
grep -F -e "$dropped " -e "$faster " -e "$later " -e "faults at" -e "min analysis" "$work/run.log"

# the check must fail, and name every planted fault
[ $status -ne 0 ] || { echo "model check passed on a planted model"; exit 1; }
grep -q "min analysis from $work/${model}_early_$corner.lib" "$work/run.log" || { echo "early copy not read"; exit 1; }
grep -qF "$dropped setup: absent from the model session" "$work/run.log" || { echo "missing pin not seen"; exit 1; }
grep -Eq "^model_check: .* $faster setup: model .* 1\.[0-9]+ ns optimistic" "$work/run.log" || { echo "fast output not seen"; exit 1; }
grep -Eq "^model_check: .* ${later//[/\\[} hold: model .* (0\.9|1\.)[0-9]+ ns optimistic" "$work/run.log" \
  || { echo "slow early output not seen"; exit 1; }
rm -rf "$work"
echo "planted faults seen"
