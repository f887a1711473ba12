# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set failures {}
set partitions {u_bank0 pf_bank u_bank1 pf_bank u_bank2 pf_bank u_bank3 pf_bank u_builder pf_builder}
sta::set_thread_count $::env(FLAT_THREADS)

# The verdict lists every reason, so a failed check only records it.
proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: failed: $reason"
}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] >= 0 && [dict exists $::partitions $first]} {
    return $first
  }
  return samfya_pf
}

proc write_report {name text} {
  set stream [open [file join $::reports $name] w]
  puts -nonewline $stream $text
  close $stream
}

# A spare flip-flop (spare_NN_dff_INDEX, see the specification's Spare
# cells) keeps its clock pin tied low until a change uses it, so it is no
# clock sink. Only a spare whose clock pin a TIELO cell drives is left out;
# any other register pin without a clock fails the run.
proc tied_spare_clock {name} {
  set parts [split $name /]
  if {[llength $parts] < 2 || ![regexp {^spare_[0-9]+_dff_[0-9]+$} [lindex $parts end-1]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"
        && [string match TIELO* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# read the corner's libraries
# The kit's combinational libraries carry timing groups on output pins,
# which OpenSTA ignores with a warning each.
suppress_msg 1212
puts "flat_timing: reading [llength $::env(FLAT_LIBERTY)] libraries of the $corner corner"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# link every level
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design samfya_pf

# check that each partition is its netlist, not a black box
dict for {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "$instance is not in the top netlist"
  } elseif {[get_property $cell ref_name] ne $master || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to a $master netlist"
  }
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
puts "flat_timing: linked samfya_pf, $leaves leaf cells"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a cell or netlist, first [lindex $unlinked 0]"
}

# read the parasitics, the top's first
# OpenSTA starts a new parasitic network for each net of a file read at the
# top, so a partition's part of a boundary net read earlier would be lost.
set parasitics [list {} $::env(FLAT_SPEF_TOP)]
dict for {instance master} $partitions {
  lappend parasitics $instance $::env(FLAT_SPEF_[string toupper $master])
}
foreach {instance spef} $parasitics {
  puts "flat_timing: reading $spef[expr {$instance eq "" ? "" : " for $instance"}]"
  sta::redirect_string_begin
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    fail "$spef does not match the netlist[expr {$instance eq "" ? "" : " of $instance"}] ([llength $warnings] warnings, first: [lindex $warnings 0])"
  }
}

# count drivers without parasitics at each level
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
write_report annotation.rpt $text
set drivers [dict create samfya_pf 0]
dict for {instance master} $partitions {
  dict set drivers $instance 0
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set name [get_full_name $pin]
  if {[llength [split $name /]] == 2 && [dict exists $partitions [lindex [split $name /] 0]]} continue
  dict incr drivers [level_of $name]
}
dict incr drivers samfya_pf [llength [all_inputs]]
set missing [dict map {level count} $drivers {expr 0}]
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    # A driver whose output has no other pin has no wire to extract, as with
    # the clock tree's dummy loads.
    if {$section eq "none"} {
      if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports $name]]
      } else {
        set pin [get_pins $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    }
    dict incr missing [level_of $name]
  }
}
dict for {level count} $drivers {
  set share [expr {$count ? 100.0 * ($count - [dict get $missing $level]) / $count : 0.0}]
  puts [format "flat_timing: parasitics of %-10s %6.2f%% of %6d drivers" $level $share $count]
  if {$share < 99.0} {
    fail "parasitics annotate only [format %.2f $share]% of the drivers of $level"
  }
}

# read the mode's constraints with the clock propagated
# The SDC measures its port budgets from the mean clock arrival, which
# needs the parasitics read first.
set ::clock_tree_built 1
puts "flat_timing: reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# show both means of the port budget reference
# The top's sign-off counts port budgets from its own registers' mean, and
# the flat constraints do the same. The mean over every level is printed
# beside it.
if {[info exists ::top_reference]} {
  lassign $::top_reference top_mean reference count
  puts [format "flat_timing: port budgets count from the top's registers, mean %.1f ps over %d, reference %s" $top_mean $count $reference]
} else {
  fail "the flat constraints set no port budget reference from the top's registers"
}
puts [format "flat_timing: mean over every level's registers %.1f ps" [mean_clock_arrival clk]]

# check the constraints
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set text [sta::redirect_string_end]
write_report check_setup.rpt $text
set unclocked 0
set unconstrained 0
set loops 0
regexp {There (?:are|is) (\d+) unclocked register} $text -> unclocked
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
regexp {There (?:are|is) (\d+) combinational loop} $text -> loops
# The report lists the unclocked pins under their count; spares whose clock
# pin is tied low are taken out of the count, and the list must hold as
# many pins as the count says.
if {$unclocked} {
  set listed {}
  set in_list 0
  foreach line [split $text "\n"] {
    if {[regexp {unclocked register} $line]} {
      set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend listed $pin
    } else {
      set in_list 0
    }
  }
  if {[llength $listed] != $unclocked} {
    fail "check_setup.rpt counts $unclocked unclocked register pins and lists [llength $listed]"
  }
  set spares 0
  foreach pin $listed {
    if {[tied_spare_clock $pin]} {
      incr spares
    }
  }
  puts "flat_timing: $spares spare flip-flops with their clock pins tied low left out of the unclocked pins"
  set unclocked [expr {$unclocked - $spares}]
}
puts "flat_timing: $unclocked unclocked register pins, $unconstrained unconstrained endpoints, $loops loops"
if {$unclocked} {
  fail "$unclocked register clock pins have no clock (check_setup.rpt)"
}
if {$unconstrained} {
  fail "$unconstrained endpoints are not timed (check_setup.rpt)"
}
if {$loops} {
  fail "$loops combinational loops (check_setup.rpt)"
}

# time setup and hold
puts "flat_timing: timing $mode at $corner"
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
set hold_failing [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports hold_paths.rpt]
# every endpoint under 10 ps of hold slack, with its slack in ps, for the
# top's repair round that takes hold from flat timing (flow/eco.mk)
set stream [open [file join $reports hold_endpoints.txt] w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 10 -sort_by_slack] {
  puts $stream [format "%.1f %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $stream
puts "flat_timing: setup WNS $setup_wns ps, TNS $setup_tns ps, $setup_failing failing endpoints"
puts "flat_timing: hold WNS $hold_wns ps, TNS $hold_tns ps, $hold_failing failing endpoints"
if {![string is double -strict $setup_wns] || $setup_wns < 0} {
  fail "setup slack $setup_wns ps"
}
if {![string is double -strict $hold_wns] || $hold_wns < 0} {
  fail "hold slack $hold_wns ps"
}

# collect the clock sinks: register and SRAM clock pins
# Clock gates are part of the tree, not its sinks.
set sinks [dict create]
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
  if {[tied_spare_clock [get_full_name $pin]]} {
    incr spare_sinks
  } elseif {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "flat_timing: $spare_sinks spare flip-flops with their clock pins tied low are no clock sinks"
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# measure each sink's clock arrival from the clk port
# Arrivals are taken from the late (max) analysis, which carries the 5%
# derate, so every sink is compared on the same basis. A sink that no
# rising clock edge reaches reads as infinite.
set arrivals [dict create]
set without {}
set lines {}
foreach {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    lappend without $name
    continue
  }
  dict set arrivals $name $late
  lappend lines [format "%8.1f %8.1f %s" $late $early $name]
}
write_report clock_arrivals.rpt "    late    early sink (ps)\n[join [lsort -real -index 0 $lines] \n]\n"
if {[llength $without]} {
  fail "[llength $without] clock sinks see no clock, first [lindex $without 0]"
}

# The SDC drives every input from a BUFx2, clk too, and the arrivals
# include that driver. Show its share at the first cells on clk.
set roots {}
foreach pin [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input && is_hierarchical == 0"] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && abs($time) < 1e9} {
    lappend roots $time
  }
}
if {[llength $roots]} {
  puts "flat_timing: clk reaches its [llength $roots] first cells at [format %.1f [tcl::mathfunc::min {*}$roots]] to [format %.1f [tcl::mathfunc::max {*}$roots]] ps"
}
set insertion NaN
set skew NaN
if {[dict size $arrivals]} {
  set values [dict values $arrivals]
  set insertion [format %.1f [tcl::mathfunc::max {*}$values]]
  set skew [format %.1f [expr {$insertion - [tcl::mathfunc::min {*}$values]}]]
  set latest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
  set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  puts "flat_timing: [dict size $arrivals] clock sinks, insertion $insertion ps at $latest, skew $skew ps (earliest $earliest)"

  # break the spread down by level and by kind of sink
  set groups [dict create]
  dict for {name time} $arrivals {
    set kind [expr {[string match fake* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]] ? "SRAM" : "flops"}]
    dict lappend groups "[level_of $name] $kind" $time
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "flat_timing:   %-18s %6d sinks, %6.1f to %6.1f ps" $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
} else {
  fail "no clock sink found"
}
if {![string is double -strict $insertion] || $insertion > 595.0} {
  fail "insertion delay $insertion ps, over the specification's 595 ps"
}
if {![string is double -strict $skew] || $skew > 100.0} {
  fail "skew $skew ps, over the specification's 100 ps"
}

# report the skew between launch and capture on real paths
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
set text [sta::redirect_string_end]
write_report clock_skew.rpt $text
foreach {-> value kind} [regexp -all -inline -line {^\s*(-?[\d.]+) (setup|hold) skew$} $text] {
  puts "flat_timing: worst $kind skew on real paths $value ps"
}

# list the worst paths with the clock arrival at each end
set gates [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $cell]/CLK]
  dict set gates [get_full_name $pin] [get_property $pin arrival_max_rise]
}
proc clock_at {pin} {
  if {[get_property $pin is_port]} {
    return "-"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK clk rclk wclk} {
    foreach times [list $::arrivals $::gates] {
      if {[dict exists $times $cell/$name]} {
        return [format %.1f [dict get $times $cell/$name]]
      }
    }
  }
  return "-"
}
foreach {side label} {max setup min hold} {
  puts "flat_timing: worst $label paths"
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "  %8.1f ps  %s" [get_property $path slack] [get_full_name $start]]
    puts [format "               to %s" [get_full_name $end]]
    puts [format "               clock at launch %s ps, at capture %s ps" [clock_at $start] [clock_at $end]]
  }
}

# report every partition edge by interface
# Paths through a port's loads inside the partition enter it, and paths
# through its loads outside leave it. Ports that reach a clock gate's enable,
# the partition's own gates for inputs and the top's for outputs, are
# grouped apart, because a gate is clocked ahead of its flops.
set top_enables {}
set own_enables [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set level [level_of [get_full_name $pin]]
  if {$level eq "samfya_pf"} {
    lappend top_enables $pin
  } else {
    dict lappend own_enables $level $pin
  }
}
set before_top_gates [dict create]
if {[llength $top_enables]} {
  foreach pin [get_fanin -to $top_enables -flat] {
    dict set before_top_gates [get_full_name $pin] 1
  }
}
set edge_lines {}
set edge_summary {}
foreach {instance master} $partitions {
  set prefix $instance/

  # collect the pins in front of the partition's own gates
  set before_gates [dict create]
  if {[dict exists $own_enables $instance]} {
    foreach pin [get_fanin -to [dict get $own_enables $instance] -flat] {
      dict set before_gates [get_full_name $pin] 1
    }
  }

  # take the mean late arrival at the partition's flops
  set times {}
  dict for {name time} $arrivals {
    if {[string match $prefix* $name] && ![string match fake* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "$instance has no flop with a clock arrival for its edge report"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # take each port's worst setup and hold slack at its loads
  set groups [dict create]
  foreach port [get_pins $prefix*] {
    set name [string range [get_full_name $port] [string length $prefix] end]
    if {$name eq "clk"} continue
    set entering [expr {[get_property $port direction] eq "input"}]
    regexp {^[a-z]+} $name group
    set loads {}
    set gate 0
    set connected [[get_nets -of_objects $port] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      if {[string match $prefix* [get_full_name $pin]] != $entering} continue
      lappend loads $pin
      if {[dict exists [expr {$entering ? $before_gates : $before_top_gates}] [get_full_name $pin]]} {
        set gate 1
      }
    }
    $connected finish
    if {$gate} {
      append group _gate
    }
    set key [list [expr {$entering ? "in" : "out"}] $group]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create ports 0 setup Inf setup_pin "" hold Inf hold_pin ""]
    }
    dict set groups $key ports [expr {[dict get $groups $key ports] + 1}]
    foreach pin $loads {
      foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < [dict get $groups $key $side]} {
          dict set groups $key $side $slack
          dict set groups $key ${side}_pin $pin
        }
      }
    }
  }

  # describe each group's worst setup path
  # For an input, the arrival at the port after the flops' mean; for an
  # output, the latest arrival after the mean that the path outside allows.
  foreach key [lsort [dict keys $groups]] {
    set record [dict get $groups $key]
    set launch -
    set capture -
    set boundary -
    set after -
    set start -
    set end -
    if {[dict get $record setup_pin] ne ""} {
      set pin [dict get $record setup_pin]
      set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set launch [clock_at [get_property $path startpoint]]
      set capture [clock_at [get_property $path endpoint]]
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set boundary [get_property $point arrival]
        }
      }
      if {$boundary ne "-"} {
        set after [format %.1f [expr {$boundary - $mean + ([lindex $key 0] eq "out" ? [get_property $path slack] : 0)}]]
        set boundary [format %.1f $boundary]
      }
    }
    set setup [dict get $record setup]
    set hold [dict get $record hold]
    set setup [expr {$setup == Inf ? "-" : [format %.1f $setup]}]
    set hold [expr {$hold == Inf ? "-" : [format %.1f $hold]}]
    lappend edge_lines [format "%-9s %-3s %-10s %5d %8s %8s %8.1f %8s %8s %8s %8s  %s -> %s" $instance {*}$key [dict get $record ports] \
      $setup $hold $mean $launch $capture $boundary $after $start $end]
    dict lappend edge_summary "$instance [lindex $key 0] setup" $setup
    dict lappend edge_summary "$instance [lindex $key 0] hold" $hold
  }
}
set heading "instance  dir group      ports setup_ps  hold_ps  mean_ps launch_ps capture_ps port_ps after_ps  worst setup path"
write_report partition_edges.rpt "$heading\n[join $edge_lines \n]\n"

# summarize each partition edge
foreach {instance master} $partitions {
  set figures {}
  foreach side {in out} {
    foreach check {setup hold} {
      set values {}
      if {[dict exists $edge_summary "$instance $side $check"]} {
        foreach value [dict get $edge_summary "$instance $side $check"] {
          if {$value ne "-"} {
            lappend values $value
          }
        }
      }
      lappend figures [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
    }
  }
  puts [format "flat_timing: edge of %-9s entering setup %7s hold %7s, leaving setup %7s hold %7s ps (partition_edges.rpt)" $instance {*}$figures]
}

# give the verdict
if {$::env(FLAT_DEVELOPMENT) ne ""} {
  fail "incomplete: top parasitics missing ($::env(FLAT_DEVELOPMENT))"
}
set figures "setup $setup_wns ps ($setup_failing failing), hold $hold_wns ps ($hold_failing failing), insertion $insertion ps, skew $skew ps, unconstrained $unconstrained"
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner: $figures: [join $failures {; }]"
} else {
  puts "flat_timing: PASS $mode $corner: $figures"
}
