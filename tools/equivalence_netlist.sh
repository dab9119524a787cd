#!/usr/bin/env bash
# Equivalence of a layout netlist and a reference netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECKS_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-900}
start=$SECONDS

fail() {
  echo "equivalence: FAIL $* ($((SECONDS - start)) s)"
  exit 1
}

usage="usage: tools/equivalence_netlist.sh REFERENCE DATABASE WORK [EXPECTED]"
[ $# -eq 3 ] || [ $# -eq 4 ] || fail "$usage"
reference=$(realpath -e "$1" 2>/dev/null) || fail "no reference netlist $1"
database=$(realpath -e "$2" 2>/dev/null) || fail "no database $2"
expected=""
if [ $# -eq 4 ]; then
  expected=$(realpath -e "$4" 2>/dev/null) || fail "no list of expected differences $4"
fi
for tool in laypnr eqcheck python3; do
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

# Read the libraries and the job helpers
# shellcheck source=tools/equivalence_common.sh
source "$root/tools/equivalence_common.sh"

# Write the layout netlist without the scan outputs
echo "equivalence: writing the netlist of $database"
CHECKS_DB=$database CHECKS_NETLIST=$work/in/layout.v CHECKS_DROP_PORTS='scan_out*' \
  laypnr -exit "$root/tools/write_netlist.tcl" > netlist.log 2>&1 \
  || { tail -5 netlist.log; fail "laypnr could not write the netlist (netlist.log)"; }

# Copy the reference without its scan outputs
# Synthesis ties the scan outputs low, so they become internal nets.
echo "equivalence: reading the reference $reference"
python3 - "$reference" in/reference.v <<'EOF' || fail "cannot take the scan outputs off $reference"
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = text[:header_end]
if "scan_out" not in header:
    sys.exit("no scan_out port in the module header")
header = re.sub(r",\s*scan_out\b", "", header)
declaration = re.compile(r"^(\s*)output\s+\[15:0\]\s+scan_out;", re.M)
body, count = declaration.subn(r"\1wire [15:0] scan_out_unused;", text[header_end:], count=1)
if count != 1:
    sys.exit("no scan_out declaration")
body = body.replace("(scan_out[", "(scan_out_unused[")
open(sys.argv[2], "w").write(header + body)
EOF

# Write a job that pairs the registers by name
write_job() {
  cat <<EOF
input_paths: ['in/reference.v', 'in/layout.v']
verilog_design1_top: 'cell_writer'
verilog_design2_top: 'cell_writer'
liberty_files: $(quote_list "${libraries[@]}")
registers: paired
clock: ['clk_core', 'clk_dq']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: $1.json
log_file: $1.log
EOF
}

# Prove the layout equal to the reference, register by register
if [ -z "$expected" ]; then
  write_job proof > proof.yaml
  echo "equivalence: eqcheck on $(grep -c '_ASAP7_75t_' in/layout.v) cells, registers paired, at most $budget s"
  timeout $((budget + 120)) eqcheck --config proof.yaml > proof.out 2>&1
  status=$?
  verdict=$(grep -m1 -o 'Verdict: .*' proof.out | cut -c1-400)
  [ "$status" -eq 0 ] || fail "${verdict:-no verdict (exit $status)}"
  echo "equivalence: PASS in $((SECONDS - start)) s, $verdict"
  exit 0
fi

# List the points that differ, and show that they differ
# One sweep over every register compares its next state under the pairs that
# names give and lists the points that differ. A full proof must then fail.
echo "equivalence: the layout must differ from the reference at exactly the $(grep -cv '^#' "$expected") registers of $expected"
write_job points > points.yaml
echo "search: points" >> points.yaml
timeout $((budget + 120)) eqcheck --config points.yaml > points.out 2>&1
status=$?
[ "$status" -eq 1 ] || [ "$status" -eq 2 ] || fail "the sweep of points ended with exit $status, not with differences"
write_job proof > proof.yaml
timeout $((budget + 120)) eqcheck --config proof.yaml > proof.out 2>&1
status=$?
[ "$status" -eq 1 ] || fail "the full proof ended with exit $status, where the designs must differ"
echo "equivalence: the full proof found the designs different, as expected"

# Compare the points that differ with the expected registers
python3 - points.json "$expected" <<'EOF' || fail "the points that differ are not the expected registers"
import json
import re
import sys

report = json.load(open(sys.argv[1]))
reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
if len(reasons) != 1:
    sys.exit("the sweep gave no list of points left")
detail = reasons[0].get("detail", "")
undecided = re.search(r"(\d+) are not decided", detail)
if not undecided or int(undecided.group(1)) != 0:
    sys.exit("points are left undecided: " + detail)
found = set()
for item in reasons[0]["objects"]:
    match = re.match(r"differs (\S+?)(\$\S*)?:data$", item)
    if not match:
        sys.exit("unread point: " + item)
    found.add(match.group(1))
wanted = {line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")}
for name in sorted(found - wanted):
    print("equivalence: differs but not expected: " + name)
for name in sorted(wanted - found):
    print("equivalence: expected but equal: " + name)
print("equivalence: %d points differ, %d expected" % (len(found), len(wanted)))
sys.exit(0 if found == wanted else 1)
EOF
echo "equivalence: PASS in $((SECONDS - start)) s, the layout differs from the reference at exactly the expected registers"
