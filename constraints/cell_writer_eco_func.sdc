# Rawlins-CW functional mode at 935 MHz

# Set the core period of the ECO revision, then read the base constraints
set ::clk_core_period 1069.5
source [file join [file dirname [file normalize [info script]]] cell_writer_func.sdc]
