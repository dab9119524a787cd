#!/usr/bin/env bash
# Equivalence of the tail-state engine with one mutation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECKS_THREADS:-4}
budget=${MUTANT_PROOF_BUDGET_S:-600}
pdr_budget=${MUTANT_PROOF_PDR_S:-3600}
start=$SECONDS

finish() {
  echo "mutant proof: $1 ($((SECONDS - start)) s)"
  exit "$2"
}

fail() {
  finish "FAIL $*" 1
}

[ $# -eq 2 ] || fail "usage: tools/mutant_proof.sh PATCH WORK"
patch_file=$(realpath -e "$1" 2>/dev/null) || fail "no patch $1"
for tool in gatesyn eqcheck patch sby yosys yosys-abc; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Start from an empty work folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path and reads copies one folder below.
rm -rf "$2"
mkdir -p "$2/in/net" || fail "cannot make $2"
work=$(realpath -e "$2")
cd "$work" || fail "cannot enter $work"

# Apply the mutation to a copy of the module
module=rtl/cw_tail_state.sv
cp "$root/$module" in/golden.sv || fail "cannot copy $module"
patch --quiet --no-backup-if-mismatch -o in/mutant.sv "$root/$module" "$patch_file" > patch.log 2>&1 \
  || { cat patch.log; fail "$(basename "$patch_file") does not apply to $module"; }
cmp -s in/golden.sv in/mutant.sv && fail "$(basename "$patch_file") changes nothing in $module"
echo "mutant proof: $(basename "$patch_file") on $module"
diff in/golden.sv in/mutant.sv | grep '^>' | cut -c1-160
others=("$root/rtl/cw_tail_bank.sv" "$root/rtl/cw_clock_gate.sv")

# List the libraries, the SRAM last
# One threshold flavour is enough, since the proof compares logic only.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=("$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib_dir/fakeregfile_32x46.lib")
lib_options=()
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
  lib_options+=(--lib "$library")
done
lib_list=$(printf "'%s', " "${libraries[@]}")
lib_list="[${lib_list%, }]"

# Write the references of the original and the mutated module
for design in golden mutant; do
  echo "mutant proof: writing the reference of the $design module"
  gatesyn ref --top cw_tail_state "${lib_options[@]}" --threads "$threads" --findings "in/$design.findings" \
    -o "in/$design.v" "in/$design.sv" "${others[@]}" > "reference_$design.log" 2>&1 \
    || { tail -5 "reference_$design.log"; fail "gatesyn could not write the $design reference"; }
  if grep -qE '^(z|stop) ' "in/$design.findings"; then
    grep -E '^(z|stop) ' "in/$design.findings" | head -5
    fail "the $design reference holds three-state logic or was not written"
  fi
done

# Synthesize the mutated module, keeping every register and the stages
cat > synth.tcl <<'EOF'
lassign $argv netlist
set sources [lrange $argv 1 end]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [glob $libraries/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $libraries/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $libraries/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
read_liberty $libraries/fakeregfile_32x46.lib
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top cw_tail_state {*}$sources
synthesize -stages [file join [file dirname $netlist] stages]
write_netlist $netlist
EOF
echo "mutant proof: synthesizing the mutated module"
gatesyn synth.tcl in/net/mutant.v in/mutant.sv "${others[@]}" > synth.log 2>&1 \
  || { tail -5 synth.log; fail "gatesyn could not synthesize the mutated module (synth.log)"; }

# Run one eqcheck job and give its exit code
prove() {
  local name=$1
  timeout $((budget + 300)) eqcheck --config "$name.yaml" 2>&1 | tee "$name.out" \
    | grep --line-buffered -E 'at work|Verdict' | cut -c1-300
  return "${PIPESTATUS[0]}"
}

# Prove the netlist equal to the mutated RTL
# An out-of-range read of entry_valid at stop_entry 6 or 7 is x in the
# reference, so golden_x is dont_care in this job alone.
cat > netlist.yaml <<EOF
input_paths:
  - ['in/mutant.v', 'in/mutant.v.boxes']
  - ['in/net/mutant.v', 'in/mutant.v.boxes']
verilog_design1_top: 'cw_tail_state'
verilog_design2_top: 'cw_tail_state'
liberty_files: $lib_list
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['in/net/stages']
threads: $threads
budget_wall_s: $budget
report_json: netlist.json
log_file: netlist.log
EOF
echo "mutant proof: eqcheck, the netlist against the mutated RTL"
prove netlist
status=$?
[ "$status" -eq 0 ] || fail "the netlist of the mutated module is not proved equal to its RTL (eqcheck exit $status, netlist.out)"

# Prove the mutated netlist equal to the original RTL from reset
cat > mutant.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: 'cw_tail_state'
verilog_design2_top: 'cw_tail_state'
liberty_files: $lib_list
mode: reset
reset: {rst: 1}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/net/stages']
threads: $threads
budget_wall_s: $budget
report_json: mutant.json
log_file: mutant.log
trace_vcd: mutant.vcd
EOF
echo "mutant proof: eqcheck, the mutated netlist against the original RTL from reset, at most $budget s"
prove mutant
status=$?
case $status in
  0) finish "PASS, eqcheck proves the mutated module equal to the original" 0 ;;
  1) fail "the mutation changes an output (eqcheck, trace in mutant.vcd)" ;;
esac
echo "mutant proof: eqcheck gives no answer (exit $status); the model checker takes over"

# Build a miter of the two RTL copies for the model checker
# The SRAMs, the clock gates and the registers behind the gates are cut out
# and compared at their pins, as eqcheck compares boxes, which leaves one
# clock. Every register starts at zero and the reset is a free input. An x of
# either copy may take any value in any cycle.
cat > boxes.v <<'EOF'
(* blackbox *)
module fakeregfile_32x46 (
  output [45:0] rdata_out,
  input  [4:0]  raddr_in,
  input         ren_in,
  input  [45:0] wdata_in,
  input  [4:0]  waddr_in,
  input         wen_in,
  input  [45:0] wmask_in,
  input         rclk,
  input         wclk
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
EOF
{
  printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
  for design in golden mutant; do
    printf 'read_verilog -sv -lib boxes.v\n'
    printf 'read_slang --top cw_tail_state %s.sv cw_tail_bank.sv cw_clock_gate.sv\n' "$design"
    printf 'hierarchy -top cw_tail_state\nproc\nflatten\nopt_clean\n'
    printf 'expose -evert-dff t:ICGx1_ASAP7_75t_R %%co %%co t:$dff %%i\n'
    printf 'expose -evert t:fakeregfile_32x46 t:ICGx1_ASAP7_75t_R\nopt_clean\n'
    printf 'rename cw_tail_state %s\n' "$design"
    [ "$design" = golden ] && printf 'design -stash golden\n'
  done
  printf 'design -copy-from golden -as golden golden\n'
  printf 'miter -equiv -flatten -make_assert golden mutant miter\nhierarchy -top miter\n'
  printf 'techmap\nopt -fast\nsetundef -anyseq\nsetundef -init -zero\n\n[files]\n'
  printf '%s\n' "$work/boxes.v" "$work/in/golden.sv" "$work/in/mutant.sv" "${others[@]}"
} > pdr.sby

# Prove the miter with property-directed reachability
# ABC can hang under a long TMPDIR when TERM is unset, as in CI, so keep it short.
echo "mutant proof: model checker on the RTL miter, at most $pdr_budget s"
TMPDIR=/tmp timeout "$pdr_budget" sby -f -d pdr pdr.sby > pdr.out 2>&1
grep -E 'summary|DONE' pdr.out | sed 's/^SBY [0-9:]* //' | cut -c1-200
if grep -q 'DONE (PASS' pdr.out; then
  finish "PASS by the model checker, not by eqcheck, which gave no answer" 0
elif grep -q 'DONE (FAIL' pdr.out; then
  fail "the mutation changes an output (model checker, trace in pdr/engine_0)"
fi
finish "NO ANSWER from eqcheck or the model checker (pdr.out)" 2
