# Partition timing and abstract views

# One corner is loaded in each session. With several corners loaded,
# write_timing_model gives the fast view the slow corner's clock to output,
# which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

# read one corner's libraries
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)

# The partition's flow constraints drive every input from BUFx2, the clock
# too. write_timing_model would count that buffer into every arc (about
# 25 ps), so the clock port is left undriven here. Inputs in front of a
# clock gate are taken at the views' slew limit at the slow corner
# (flow/lib/view_checks.tcl).
source $::env(FLOW_LIB)/view_checks.tcl
set gate_inputs [gate_inputs]
set stream [open $::env(SDC_FILE)]
set text [view_constraints [read $stream] $corner $gate_inputs]
close $stream
set constraints $views/${design}_$corner.sdc
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream
read_sdc $constraints

# time the placed database
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set tree_built [expr {$clock_loads <= 32}]
if {$tree_built} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# A database with its clock tree (4_cts) is timed through the tree, as the
# routed views are, so that the view's arcs and clock tree path both carry
# the partition's own insertion delay.
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "views: $clock_loads loads on the clock port, timed through the clock tree"
}

set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
limit_gate_slew $library $gate_inputs

# A placed partition has no clock tree yet. Its model's clock tree path is
# then the delay of one unbuffered net to every flop (about a nanosecond),
# which the top takes off every output arc while its own clock is ideal. The
# partition timed itself with an ideal clock, so its view gets none either.
if {!$tree_built} {
  set stream [open $library]
  set lines [split [read $stream] "\n"]
  close $stream
  set tree_values 0
  set stream [open $library w]
  foreach line $lines {
    if {[string match "*timing_type : max_clock_tree_path;*" $line]} {
      set tree_values 2
    } elseif {$tree_values > 0 && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
      incr tree_values -1
    }
    puts $stream $line
  }
  close $stream
  puts "views: $clock_loads loads on the clock port, clock tree path set to zero"
}

# time the model's input checks again with the derates
derated_checks $library
puts "views: $library"

# The abstract is the same at every corner.

if {$corner eq "slow"} {
  source $::env(FLOW_LIB)/lef.tcl
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  drop_top_layer_obstruction $views/$design.lef $::env(MAX_ROUTING_LAYER)
  puts "views: $views/$design.lef"
}
