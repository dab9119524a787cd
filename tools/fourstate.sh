#!/usr/bin/env bash
# Four-state reset simulation of the RTL and of netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECKS_THREADS:-4}
start=$SECONDS

fail() {
  echo "four-state: FAIL $* ($((SECONDS - start)) s)"
  exit 1
}

[ $# -ge 1 ] || fail "usage: tools/fourstate.sh WORK [NETLIST ...]"
command -v poppy >/dev/null || fail "missing tool poppy"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
netlists=()
for netlist in "${@:2}"; do
  path=$(realpath -e "$netlist" 2>/dev/null) || fail "no netlist $netlist"
  netlists+=("$path")
done
rm -rf "$1"
mkdir -p "$1" || fail "cannot make $1"
work=$(realpath -e "$1" 2>/dev/null)
cd "$work" || fail "cannot enter $work"

# Run one design from unknown registers; its sources are the arguments
simulate() {
  local name=$1
  shift
  printf '%s\n' "$@" "$root/tests/fourstate_tb.sv" > "$name.f"
  while read -r file; do
    [ -f "$file" ] || fail "$name: no source $file"
  done < "$name.f"
  echo "four-state: $name"
  poppy sim -f "$name.f" -I "$root/tb" --top fourstate_tb -nospecify --timescale 1ns/1ps --threads "$threads" \
    2>&1 | tee "$name.log" | grep --line-buffered -vE 'warning:'
  local status=${PIPESTATUS[0]}
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$name.log" | tail -1)
  if [ "$status" -ne 0 ] || [[ ! "$closing" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    fail "$name: simulation exit $status, ${closing:-no result line} ($work/$name.log)"
  fi
}

# Simulate the RTL with the macro models and the kit's clock gate
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$root/${CHECKS_DESIGN:-design.json}") \
  || fail "cannot read files from $root/${CHECKS_DESIGN:-design.json}"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $root/${CHECKS_DESIGN:-design.json}"
simulate rtl "${rtl[@]/#/$root/}" "$root"/rtl/macros/*.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Simulate each netlist with the kit's cell models
# The kit ships Verilog models for RVT only, and the cells of the other
# flavours have the same function.
for netlist in "${netlists[@]}"; do
  name=$(basename "$netlist" .v)
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$name.v" || fail "cannot map $netlist"
  simulate "$name" "$work/$name.v" "$root"/rtl/macros/*.sv "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v"
done
echo "four-state: PASS in $((SECONDS - start)) s, RTL and ${#netlists[@]} netlists"
