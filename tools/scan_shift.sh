#!/usr/bin/env bash
# Scan shift simulation of a layout netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECKS_THREADS:-4}
start=$SECONDS

fail() {
  echo "scan shift: FAIL $* ($((SECONDS - start)) s)"
  exit 1
}

[ $# -eq 3 ] || fail "usage: tools/scan_shift.sh NETLIST CHAINS WORK"
netlist=$(realpath -e "$1" 2>/dev/null) || fail "no netlist $1"
chains=$(realpath -e "$2" 2>/dev/null) || fail "no chain report $2"
command -v poppy >/dev/null || fail "missing tool poppy"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$3"
mkdir -p "$3" || fail "cannot make $3"
work=$(realpath -e "$3")
cd "$work" || fail "cannot enter $work"

# Read the chains and match them to the netlist
python3 "$root/scripts/scan_chains.py" --chains "$chains" --netlist "$netlist" --plusargs chains.args \
  || fail "the chain report does not fit the netlist, or describes another stage of the layout"

# Map every threshold voltage onto the kit's RVT models
# The kit ships Verilog models for RVT only, and the cells of the other
# flavours have the same function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > netlist.v || fail "cannot map $netlist"

# List the sources
cat > files.f <<EOF
$root/tests/scan_shift_tb.sv
$work/netlist.v
$root/rtl/macros/fakeregfile_32x46.sv
$root/rtl/macros/fakeregfile_128x64.sv
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_OA_RVT_TT_201020.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/empty.v
EOF
while read -r file; do
  [ -f "$file" ] || fail "no source $file"
done < files.f

# Shift through every chain, from unknown flops
echo "scan shift: simulating $(grep -c '_ASAP7_75t_' netlist.v) instances in four states"
# shellcheck disable=SC2046
poppy sim -f files.f -I "$root/tb" --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads "$threads" $(cat chains.args) \
  2>&1 | tee simulation.log | grep --line-buffered -vE 'warning:'
status=${PIPESTATUS[0]}
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' simulation.log | tail -1)
if [ "$status" -ne 0 ] || [ "$closing" != "16 passed, 0 failed" ]; then
  fail "simulation exit $status, ${closing:-no result line} (simulation.log)"
fi
echo "scan shift: PASS in $((SECONDS - start)) s"
