#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim_bad.sh : the scan shift must fail on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/element_partition/8_final.v}
[ "${1:-}" = --netlist ] && netlist=${2:?usage: scripts/scan_shift_sim_bad.sh [--netlist FILE]}
base=$(realpath -m "${CHECK_DIR:-build/checks}/element_partition/scan_shift_bad")
[ -f "$netlist" ] || { echo "missing netlist $netlist"; exit 1; }
rm -rf "$base"
mkdir -p "$base"
caught=0

# Plant one fault, shift, and require a failure on that chain alone
run_case() {
  local fault=$1 chain=$2 other=$3
  local copy=$base/$fault.v log=$base/$fault.log report=$base/$fault.chains.txt
  python3 scripts/scan_shift_tb.py plant --netlist "$netlist" --chain "$chain" --fault "$fault" --out "$copy" \
    --report-out "$report" || { echo "$fault: could not plant the fault"; return; }
  CHECK_DIR=$base/$fault SCAN_REPORT=$report bash scripts/scan_shift_sim.sh --netlist "$copy" element_partition \
    > "$log" 2>&1
  local status=$?
  grep -E "^(trace:|chain |[0-9]+ )|scan shift" "$log" | sed "s/^/  /"
  if [ $status -eq 0 ]; then
    echo "$fault: the shift passed on a bad input"
  elif ! grep -qE "^$chain +.*FAIL" "$log"; then
    echo "$fault: chain $chain not named"
  elif ! grep -qE "^$other +.* pass$" "$log"; then
    echo "$fault: chain $other failed too"
  else
    echo "$fault: chain $chain caught"
    caught=$((caught + 1))
  fi
}

# The broken link is seen by the trace and by the shift. The flop held in
# reset leaves the chain whole, so only the shift sees it.
run_case break 1 0
run_case hold 0 1

[ $caught -eq 2 ] || { echo "planted faults caught: $caught of 2"; exit 1; }
echo "planted faults caught: 2 of 2"
