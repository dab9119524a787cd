# Rawlins-CW scan shift mode

# Clocks
set shift_period 10000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_dq -period $shift_period [get_ports clk_dq]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk_core clk_dq}]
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
# Scan test: the reset ports drive the registers' resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set dq_outside [at_mean_arrival clk_dq]

# Scan ports
# Chains 0 to 14 shift on clk_core and chain 15 on clk_dq.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$dq_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$dq_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$dq_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$dq_outside -min 0.0 [get_ports {scan_out[15]}]

# Scan enable reaches the registers of both clocks
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$dq_outside -add_delay -max [expr {0.40 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$dq_outside -add_delay -min 0.0 [get_ports scan_en]

# Functional ports, timed at the shift clock
set arrival_inputs [get_ports {arr_valid[*] arr_queue[*] arr_sop[*] arr_eop[*] arr_desc[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $arrival_inputs
set_input_delay {*}$core_outside -min 0.0 $arrival_inputs
set core_outputs [get_ports {arr_ready[*] bw_valid[*] bw_addr[*] bw_sop[*] bw_eop[*] bw_desc[*]
  lw_valid[*] lw_queue[*] lw_prev[*] lw_next[*] lw_head[*] lw_count[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set refill_inputs [get_ports {fr_valid fr_ptr[*]}]
set refill_outputs [get_ports {fr_ready fr_request}]
set_input_delay {*}$dq_outside -max [expr {0.40 * $shift_period}] $refill_inputs
set_input_delay {*}$dq_outside -min 0.0 $refill_inputs
set_output_delay {*}$dq_outside -max [expr {0.40 * $shift_period}] $refill_outputs
set_output_delay {*}$dq_outside -min 0.0 $refill_outputs

# Resets
# Bound the reset inputs, which test_mode routes past the synchronizers to
# every register, within half a shift period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports {rst_core_n rst_dq_n}]
# Cut the hold check of the asynchronous resets, which has no clock to refer to.
set_false_path -hold -from [get_ports {rst_core_n rst_dq_n}]

# Clock crossings
# Both clocks run at the shift period here, so the crossings are timed at it.
# Cut their hold, because the tester drives the two clocks from separate
# channels with no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dq]
# Cut hold in the other direction alike.
set_false_path -hold -from [get_clocks clk_dq] -to [get_clocks clk_core]
