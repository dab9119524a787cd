# Rawlins-CW functional mode at 935 MHz

# Set the core period of the ECO revision, then read the base constraints
set ::clk_core_period 1069.5
source [file join [file dirname [file normalize [info script]]] cell_writer_func.sdc]

# Keep the base revision's setup uncertainty of 33.3 ps, since the sign-off
# limits hold both revisions to it. That is 3.1% of this period, more than
# the 3% that the base constraints derive from it.
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
