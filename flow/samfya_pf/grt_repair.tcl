# Top repair at global route

# The flow's own repair at this stage routes the repaired nets again and
# stops on any overflow. At the top, 38 hold buffers left a few gcells
# over capacity after the main route had converged to none (GRT-0116), so
# the repair runs here instead, with the incremental routes allowed to end
# congested. The congested gcells are counted for the run record.
source $::env(SCRIPTS_DIR)/util.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Report the congested gcells of one incremental route. The router writes
# the file only when some gcell is over capacity, as its reports during
# the main route show.
proc report_overflow {report step} {
  if {![file exists $report]} {
    puts "grt: no congested gcell after the $step"
    return
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "grt: $count congested gcells after the $step, listed in [file tail $report]"
}

# repair slew and load
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
report_overflow $::env(REPORTS_DIR)/congestion_post_repair_design.rpt "design repair"

# repair setup and hold
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
report_overflow $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt "timing repair"

# write the guides again for the repaired nets
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_LIB)/grt.tcl
