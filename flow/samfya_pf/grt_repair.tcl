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

# Report the worst setup path with scan_en held at 0. The third top build
# lost about 50 ps on u_bank1/lkp_valid between the end of its setup repair
# and the stage report, so the steps below print where setup stands. It is
# not called after the hold repair, because timing then routes the hold
# buffers' nets outside the incremental route, which stops on congestion
# (GRT-0232).
proc report_setup {step {full 0}} {
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "grt: worst setup after the %s %.1f ps at %s" $step \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  if {$full} {
    report_checks -path_delay max -format full_clock -fields {fanout capacitance slew} -digits 1
  }
  unset_case_analysis [get_ports scan_en]
}

# Slew and capacitance are repaired before the route, in grt_prepare.tcl.
report_setup "design repair"

# Buffer the nets that the route made slow. A net from the middle channel
# to a register in the upper channel crosses a bank on M7, and the router
# ran such nets two to three times their placed length, round the column's
# congestion, which the placement estimate cannot see. On the route's own
# wires each net over 200 ps gets buffers in the channels at both ends and
# a repeater every 120 um or less on the way, and a net of many loads has
# them split among buffers. The fourth build's target of 240 ps left 73
# pins over the limit after detailed routing on the fifth: the station's
# SDFHx1 outputs came back at up to 393 ps, and a 270 um stretch between
# two of these buffers at 686 ps. A second pass takes the nets that the
# first left over the target. Each insertion routes its nets again at once.
grt::set_allow_congestion 1
source $::env(FLOW_LIB)/slew_buffers.tcl
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  set slow_nets [slew_nets 200]
  set slew_misses [sta::max_slew_violation_count]
  global_route -start_incremental
  set inserted 0
  foreach net $slow_nets {
    if {[llength [get_pins -of_objects $net]] > 25} {
      incr inserted [split_loads $net grt_slew]
    } else {
      incr inserted [buffer_far_loads $net grt_slew]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_buffers_$pass.rpt
  report_overflow $::env(REPORTS_DIR)/congestion_post_slew_buffers_$pass.rpt "slew buffers"
  estimate_parasitics -global_routing
  puts "grt: pass $pass, [llength $slow_nets] nets over 200 ps and $slew_misses pins over the limit, $inserted buffers,\
    [llength [slew_nets 200]] nets over 200 ps and [sta::max_slew_violation_count] pins over the limit after them"
}

# Repair setup with scan_en held at 0, as sign-off holds it in the
# functional mode, and hold with it free. With scan_en free, the repair
# spent itself on the scan enable paths (-93.6 ps, timed at the functional
# period in no real mode) and left lkp_valid into the banks at -35.0 ps.
# The repairs route every net they change as they go. Those routes stop on
# congestion (GRT-0232) unless the router allows it, which global_route
# sets only on its own calls, so it is set above for the repairs as well.
estimate_parasitics -global_routing
set scan_enable [get_ports scan_en]
set_case_analysis 0 $scan_enable
repair_timing_helper -setup
unset_case_analysis $scan_enable
report_setup "setup repair" 1
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
report_overflow $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt "timing repair"
report_setup "legalization" 1

# write the guides again for the repaired nets
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_LIB)/grt.tcl
