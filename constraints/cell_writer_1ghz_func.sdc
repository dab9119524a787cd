# Rawlins-CW functional mode at 1 GHz

# Set the core period of the 1 GHz grade, then read the base constraints
set ::clk_core_period 1000.0
source [file join [file dirname [file normalize [info script]]] cell_writer_func.sdc]

# Keep the base revision's setup uncertainty of 33.3 ps, since the sign-off
# limits hold every revision to it. That is 3.33% of this period, more than
# the 3% (30 ps) that the base constraints derive from it.
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
