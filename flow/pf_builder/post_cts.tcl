# Epoch builder SRAM clocks and repair

# balance the register tree
remove_late_delay_buffers
trim_late_clock_buffers

# The west register files land on a branch net of the ungated tree, 16 to
# 42 ps after the flops' median, and the east ones on the clock-gate tier,
# 65 to 92 ps before it. Each is fed from higher up the tree until it is
# early, then delayed to the median.
attach_macro_clocks
advance_late_macro_clocks
balance_macro_clocks

# The SRAM clocks are done, so the shared repair that follows skips them.
unset ::macro_clocks
source $::env(FLOW_LIB)/post_cts.tcl
