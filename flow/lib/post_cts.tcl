# Timing repair after the clock tree

source $::env(FLOW_LIB)/slack.tcl

# Put the SRAM clock pins on the register tree. A level that sets
# ::balance_clock_sinks first takes out the tree's late gate delays, which
# settles the flops' median arrival, and after hanging the SRAMs on the
# tree delays each of them to that median.
if {[info exists ::macro_clocks]} {
  if {[info exists ::balance_clock_sinks]} {
    remove_late_delay_buffers
  }
  attach_macro_clocks
  if {[info exists ::balance_clock_sinks]} {
    balance_macro_clocks
  }
}

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival. SDC_FILE is no longer set
# in this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup, then hold at both corners. scan_en is free in the flow's
# constraints, so the hold repair reaches every scan input as well. Most
# hold buffers go on scan links between flops of different clock gates,
# and the builder needs more than the repair's default of a fifth of its
# instances (RSZ-0060 at 4,295 buffers).
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# Legalizing the hold buffers moves some cells by tens of microns, so
# setup is repaired once more.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_corners 4_cts
