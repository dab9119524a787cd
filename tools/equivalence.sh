#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECKS_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-600}
start=$SECONDS

fail() {
  echo "equivalence: FAIL $* ($((SECONDS - start)) s)"
  exit 1
}

[ $# -eq 3 ] || fail "usage: tools/equivalence.sh DATABASE STAGES WORK"
database=$(realpath -e "$1" 2>/dev/null) || fail "no database $1"
stages=$(realpath -e "$2" 2>/dev/null) || fail "no synthesis stages in $2"
[ -f "$stages/hints.lec" ] || fail "$stages has no hints.lec: synthesis must keep its stages (synthesize -stages)"
for tool in laypnr gatesyn eqcheck python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Start from an empty work folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path and reads copies one folder below.
rm -rf "$3"
mkdir -p "$3/in" || fail "cannot make $3"
work=$(realpath -e "$3")
cd "$work" || fail "cannot enter $work"

# Read the RTL files and clocks from the design description
design="$root/${CHECKS_DESIGN:-design.json}"
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design") \
  || fail "cannot read files from $design"
mapfile -t clocks < <(python3 -c 'import json, sys; [print(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]]' "$design") \
  || fail "cannot read clocks from $design"
[ ${#rtl[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] || fail "no RTL files or clocks in $design"
rtl=("${rtl[@]/#/$root/}")
echo "equivalence: RTL of ${#rtl[@]} files, clocks ${clocks[*]}"

# Read the libraries and the job helpers
# shellcheck source=tools/equivalence_common.sh
source "$root/tools/equivalence_common.sh"

# Write the layout netlist without the scan outputs
echo "equivalence: writing the netlist of $database"
CHECKS_DB=$database CHECKS_NETLIST=$work/in/net.v CHECKS_DROP_PORTS='scan_out*' \
  laypnr -exit "$root/tools/write_netlist.tcl" > netlist.log 2>&1 \
  || { tail -5 netlist.log; fail "laypnr could not write the netlist (netlist.log)"; }

# Write the reference from the RTL, without the scan outputs
echo "equivalence: writing the reference"
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
gatesyn ref --top cell_writer "${lib_options[@]}" --remove-port scan_out --threads "$threads" \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > reference.log 2>&1 \
  || { tail -5 reference.log; fail "gatesyn could not write the reference (reference.log)"; }

# Read the findings
# Out-of-range reads in the RTL are x in the reference, and synthesis may
# give them any value, so an x of the reference must match either value.
if grep -qE '^(z|stop) ' in/findings.txt; then
  grep -E '^(z|stop) ' in/findings.txt | head -5
  fail "the reference holds three-state logic or was not written"
fi
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
  echo "equivalence: the reference holds x ($(grep -cE '^(x|undriven|full_case|parallel_case) ' in/findings.txt) findings), so golden_x is dont_care"
fi

# Copy the stages of synthesis as hints
cp -r "$stages" in/stages || fail "cannot copy $stages"

# Write the job
# With two clocks the pulse rule must be off, so glitches and crossings go
# unchecked here. Scan is held off and the scan outputs are left out.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cell_writer'
verilog_design2_top: 'cell_writer'
liberty_files: $(quote_list "${libraries[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Prove
echo "equivalence: eqcheck on $(grep -c '_ASAP7_75t_' in/net.v) cells, at most $budget s on $threads threads"
timeout $((budget + 120)) eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered -E 'at work|Verdict'
status=${PIPESTATUS[0]}
verdict=$(grep -m1 -o 'Verdict: .*' eqcheck.out | cut -c1-400)
[ -n "$verdict" ] || verdict="no verdict (exit $status)"
if [ "$status" -ne 0 ]; then
  fail "$verdict"
fi
echo "equivalence: PASS in $((SECONDS - start)) s, $(grep -m1 -o 'Verdict: [A-Z]*' eqcheck.out)"
