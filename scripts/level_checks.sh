#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# level_checks.sh : sign-off and the project's own scripts on one level
# ----------------------------------------------------------------------------
# Run from the repository root, on a level whose GDS and views are built:
#   [OPENROAD=openroad] bash scripts/level_checks.sh element_partition|mistassini_dbf
# Every check runs. The failed ones are listed on the last line and in
# build/<level>/level_checks_failed.txt, and the exit status is 1 if any
# failed. make signoff runs it on the partition while the top is built.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
  element_partition|mistassini_dbf) ;;
  *) echo "usage: scripts/level_checks.sh element_partition|mistassini_dbf"; exit 1 ;;
esac
openroad=${OPENROAD:-openroad -no_init -exit}

failed=""
signoff run "signoff/$level.toml" --record     || failed="$failed signoff:$level"
bash scripts/scan_shift_sim.sh "$level"         || failed="$failed scan_shift_sim:$level"
bash scripts/reset_sim.sh "$level"              || failed="$failed reset_sim:$level"
LEVEL=$level $openroad scripts/ir_drop.tcl      || failed="$failed ir_drop:$level"
LEVEL=$level $openroad scripts/clock_report.tcl || failed="$failed clock_report:$level"
LEVEL=$level CORNER=fast_1p32V_m40C $openroad scripts/clock_report.tcl || failed="$failed clock_report_fast:$level"
LEVEL=$level $openroad scripts/check_targets.tcl || failed="$failed targets:$level"

echo "${failed# }" > "build/$level/level_checks_failed.txt"
if [ -n "$failed" ]; then
  echo "level checks $level: failed:$failed"
  exit 1
fi
echo "level checks $level: every step passed"
