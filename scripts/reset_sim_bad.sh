#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_sim_bad.sh : the reset simulation must fail on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/element_partition/8_final.v}
[ "${1:-}" = --netlist ] && netlist=${2:?usage: scripts/reset_sim_bad.sh [--netlist FILE]}
base=$(realpath -m "${CHECK_DIR:-build/checks}/element_partition/reset_bad")
[ -f "$netlist" ] || { echo "missing netlist $netlist"; exit 1; }
rm -rf "$base"
mkdir -p "$base"
caught=0

# Plant one fault, simulate, and require a failure on that output alone
run_case() {
  local fault=$1 output=$2 expected=$3
  local copy=$base/$fault.v log=$base/$fault.log
  python3 scripts/reset_tb.py plant --level element_partition --netlist "$netlist" --output "$output" \
    --fault "$fault" --out "$copy" || { echo "$fault: could not plant the fault"; return; }
  CHECK_DIR=$base/$fault bash scripts/reset_sim.sh --netlist "$copy" element_partition > "$log" 2>&1
  local status=$?
  sed -n '/^control output  *power-up/,$p' "$log" | sed "s/^/  /"
  if [ $status -eq 0 ]; then
    echo "$fault: the simulation passed on a bad input"
  elif ! grep -qE "^$output +.*FAIL: .*$expected" "$log"; then
    echo "$fault: $output not named"
  elif [ "$(grep -cE "FAIL: " "$log")" -ne 1 ]; then
    echo "$fault: other outputs failed too"
  else
    echo "$fault: $output caught"
    caught=$((caught + 1))
  fi
}

# With clocks running through reset, a flop without its reset takes a known
# value from its reset fan-in within a few cycles, so that fault shows only
# in the sample taken after the resets fall. An open output shows after
# release.
run_case reset cfg_rvalid "after the resets fell"
run_case float elem_valid "from release on"

[ $caught -eq 2 ] || { echo "planted faults caught: $caught of 2"; exit 1; }
echo "planted faults caught: 2 of 2"
