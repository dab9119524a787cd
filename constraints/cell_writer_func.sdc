# Rawlins-CW functional mode

# Core period in ps, which the timing ECO sets to 1069.5
if {![info exists ::clk_core_period]} {
  set ::clk_core_period 1111.0
}
set clk_dq_period 1250.0

# Clocks
create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
create_clock -name clk_dq -period $clk_dq_period [get_ports clk_dq]
set_clock_uncertainty -setup [expr {0.03 * $::clk_core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $clk_dq_period}] [get_clocks clk_dq]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_dq}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10%, because their views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# Test pins
# Hold scan_en and test_mode low for sign-off. The layout flow exports
# FLOW_TEST_PINS_FREE to leave them free, so that placement and hold repair
# also see the shift paths.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Functional operation: scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation: reset synchronizers in use, no test bypass.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set dq_outside [at_mean_arrival clk_dq]

# Arrival lanes
set arrival_inputs [get_ports {arr_valid[*] arr_queue[*] arr_sop[*] arr_eop[*] arr_desc[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $::clk_core_period}] $arrival_inputs
set_input_delay {*}$core_outside -min 0.0 $arrival_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $::clk_core_period}] [get_ports {arr_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {arr_ready[*]}]

# Bank writes
set bank_outputs [get_ports {bw_valid[*] bw_addr[*] bw_sop[*] bw_eop[*] bw_desc[*]}]
set_output_delay {*}$core_outside -max [expr {0.35 * $::clk_core_period}] $bank_outputs
set_output_delay {*}$core_outside -min 0.0 $bank_outputs

# Link writes
set link_outputs [get_ports {lw_valid[*] lw_queue[*] lw_prev[*] lw_next[*] lw_head[*] lw_count[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $::clk_core_period}] $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# Free-block refill
set refill_inputs [get_ports {fr_valid fr_ptr[*]}]
set refill_outputs [get_ports {fr_ready fr_request}]
set_input_delay {*}$dq_outside -max [expr {0.40 * $clk_dq_period}] $refill_inputs
set_input_delay {*}$dq_outside -min 0.0 $refill_inputs
set_output_delay {*}$dq_outside -max [expr {0.40 * $clk_dq_period}] $refill_outputs
set_output_delay {*}$dq_outside -min 0.0 $refill_outputs

# Scan ports
# Chains 0 to 14 shift on clk_core and chain 15 on clk_dq.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $::clk_core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $::clk_core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$dq_outside -max [expr {0.40 * $clk_dq_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$dq_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$dq_outside -max [expr {0.40 * $clk_dq_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$dq_outside -min 0.0 [get_ports {scan_out[15]}]

# Input hold in the layout
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Layout only: ask 10 ps more hold of the data inputs. Repair times both
  # corners in one session, where the fast corner's mean clock arrival reads
  # about 10 ps later than in a session of that corner alone, as sign-off runs.
  set_input_delay {*}$core_outside -min -10.0 [concat $arrival_inputs $core_scan_inputs]
  set_input_delay {*}$dq_outside -min -10.0 [concat $refill_inputs [get_ports {scan_in[15]}]]
}

# Scan enable reaches the registers of both clocks
set_input_delay {*}$core_outside -max [expr {0.40 * $::clk_core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$dq_outside -add_delay -max [expr {0.40 * $clk_dq_period}] [get_ports scan_en]
set_input_delay {*}$dq_outside -add_delay -min 0.0 [get_ports scan_en]
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Layout only: scan_en changes at the shift clock, whose mode times its
  # setup, so repair must not build its 20,000-pin tree for the functional
  # period. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# Resets
# Bound each reset input to its synchronizer within 900 ps. It has no clock,
# so only the bound is kept.
set_max_delay -ignore_clock_latency 900.0 -from [get_ports {rst_core_n rst_dq_n}]
# Cut the hold check of the asynchronous resets, which has no clock to refer to.
set_false_path -hold -from [get_ports {rst_core_n rst_dq_n}]

# Clock crossings
# Bound every crossing at 900 ps, below the core period of the timing ECO, so
# that a Gray-coded word settles within one cycle of the receiving clock.
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks clk_core] -to [get_clocks clk_dq]
# Bound the crossings into the core domain alike.
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks clk_dq] -to [get_clocks clk_core]
# Cut hold between the unrelated clocks, where it has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dq]
# Cut hold in the other direction alike.
set_false_path -hold -from [get_clocks clk_dq] -to [get_clocks clk_core]
