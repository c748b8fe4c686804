#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh : shift every scan chain of a final netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh [--netlist FILE] [--partition-netlist FILE] element_partition|mistassini_dbf"
level=""
netlist=${NETLIST:-}
partition_netlist=${PARTITION_NETLIST:-}
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)           netlist=${2:?$usage}; shift 2 ;;
    --partition-netlist) partition_netlist=${2:?$usage}; shift 2 ;;
    -h|--help)           echo "$usage"; exit 0 ;;
    *)                   level=$1; shift ;;
  esac
done

fail() {
  echo "scan shift FAILED: $*"
  exit 1
}

case $level in
  element_partition|mistassini_dbf) ;;
  *) echo "$usage"; exit 1 ;;
esac

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

# The placement report is compared with the trace only when it belongs to the
# netlist, that is for the build's own netlist or when named.
if [ -n "${SCAN_REPORT:-}" ]; then
  report=$SCAN_REPORT
elif [ -z "$netlist" ]; then
  report=build/$level/reports/scan_chains.txt
else
  report=""
fi

netlist=${netlist:-build/$level/8_final.v}
partition_netlist=${partition_netlist:-build/element_partition/8_final.v}
work=$(realpath -m "${CHECK_DIR:-build/checks}/$level/scan_shift")
timeout_s=${SIM_TIMEOUT:-1200}
extra_bits=${SCAN_EXTRA_BITS:-128}
start=$SECONDS

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in python3 iverilog vvp sha256sum timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$models/sg13g2_stdcell.v" ] && [ -f "$models/sg13g2_udp.v" ] || fail "missing cell models in $models"

inputs=("$netlist")
[ "$level" = mistassini_dbf ] && inputs+=("$partition_netlist")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
  echo "netlist   $file  sha256 $(sha256sum "$file" | cut -d' ' -f1)"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "simulator $version"
major=$(sed -nE 's/.*version ([0-9]+)\..*/\1/p' <<< "$version")
[ "${major:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed"
if [ -n "${SCAN_REPORT:-}" ]; then
  [ -f "$report" ] || fail "missing report $report"
elif [ -n "$report" ] && [ ! -f "$report" ]; then
  report=""
fi
echo "report    ${report:-none}"

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Trace and testbench
# ============================================================================

prepare=(python3 scripts/scan_shift_tb.py prepare --level "$level" --netlist "$netlist"
  --extra "$extra_bits" --work "$work")
[ "$level" = mistassini_dbf ] && prepare+=(--partition-netlist "$partition_netlist")
[ -n "$report" ] && prepare+=(--report "$report")
timeout 600 "${prepare[@]}" || fail "chain trace stopped (exit $?)"

# ============================================================================
# Simulation
# ============================================================================

# Icarus reports every ifnone path of the kit's specify blocks, which it
# ignores without -gspecify, so those lines are kept out of the listing.
timeout 600 iverilog -g2005 -DFUNCTIONAL -o "$work/scan_shift.vvp" -f "$work/sources.f" > "$work/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | tail -n 20
[ $status -eq 0 ] || fail "compile stopped (exit $status), see $work/compile.log"
# Icarus 12 compiles the kit's cells but leaves the delayed nets of their
# timing checks undriven, so every flop would read X.
grep -q "will not be driven" "$work/compile.log" && fail "the cell models' delayed nets are not driven"
echo "compiled in $((SECONDS - start)) s"

(cd "$work" && timeout "$timeout_s" vvp -n scan_shift.vvp > simulation.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "time-out after $timeout_s s"
[ $status -eq 0 ] || { tail -n 20 "$work/simulation.log"; fail "simulation stopped (exit $status)"; }
echo "simulated in $((SECONDS - start)) s"

# ============================================================================
# Result
# ============================================================================

python3 scripts/scan_shift_tb.py check --work "$work"
status=$?
echo "run time $((SECONDS - start)) s"
exit $status
