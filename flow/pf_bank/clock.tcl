# Metadata bank clock tree

source $::env(FLOW_LIB)/clock.tcl

# Estimate clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

detach_macro_clocks

# Balance the SRAMs and the gate delays on the flops after the tree is built.
set ::balance_clock_sinks 1
