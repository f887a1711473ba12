# Input checks of the partitions' timing views
#
# Two corrections to what write_timing_model gives, each found on the sixth
# build, where the top read setup +29.6 ps at u_bank3/lkp_valid and flat
# timing -10.6 ps on the same path into a write-buffer clock gate.
#
# 1. Derates. write_timing_model leaves the constraints' timing derates out
# of its input checks: with and without them the bank's model was the same
# (lkp_valid setup 464.6 ps), while the bank's own timing with them needs
# 495.5 ps. The top's derates reach a view's arcs as a cell's delays, but not
# its checks, so every setup and hold check at a partition input was read
# without the partition's own 5% on the cells and wires behind the pin. Each
# check is therefore timed again with the derates, and written into the view
# (derated_checks below), once the same timing without them has given the
# model's own values to 0.05 ps.
#
# 2. Slew in front of a clock gate.
# write_timing_model gives each input check as one value, taken at the slew
# that the view's constraints give the pin: BUFx2 beside the pin, about
# 12 ps at SS. The top drives a partition's pins over long wires with slews
# of 40 to 110 ps, and the cells behind the pin are then slower than the
# view says. Where the pin leads to a flop the port budget leaves room for
# that, but a clock gate is clocked about 180 ps ahead of its flops, so
# these paths have none: u_bank3/lkp_valid had 86 ps there, and its first
# cell took 50 ps against 39 ps at 50 ps of slew.
#
# So each view carries a slew limit on every input in front of a clock gate
# (max_transition on the pin), which the top's repair and sign-off then hold,
# and the slow view's checks on those inputs are taken at that limit, which
# makes the top's setup on them pessimistic rather than optimistic. The fast
# and typical views keep the driver beside the pin, so that hold on these
# inputs is not read better than it is.

# the limit, in ps
set ::gate_slew_limit 50

# Names of the inputs, clocks left out, from which a path reaches the enable
# of a clock gate.
proc gate_inputs {} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  if {![llength $enables]} {
    return {}
  }
  set start [dict create]
  foreach object [get_fanin -to $enables -flat -startpoints_only] {
    dict set start [get_full_name $object] 1
  }
  set names {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $start $name]} {
      lappend names $name
    }
  }
  return $names
}

# The inputs that keep the constraints' driving cell in this corner's view:
# every input but the clocks, and at the slow corner not those in front of
# a gate either.
proc view_driven_inputs {} {
  set inputs [all_inputs -no_clocks]
  if {$::view_corner ne "slow"} {
    return $inputs
  }
  set driven {}
  foreach port $inputs {
    if {[lsearch -exact $::view_gate_inputs [get_full_name $port]] < 0} {
      lappend driven $port
    }
  }
  return $driven
}

# The view constraints' text: the driving cell set on every input but the
# clocks and, at the slow corner, those in front of a gate, which get the
# limit as their slew instead.
proc view_constraints {text corner gate_inputs} {
  set ::view_corner $corner
  set ::view_gate_inputs $gate_inputs
  regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[view_driven_inputs]} text
  if {[regexp {set_driving_cell[^\n]*(\[all_inputs\]|clk)} $text]} {
    error "views: cannot take the driving cell off the clock port"
  }
  if {$corner eq "slow" && [llength $gate_inputs]} {
    append text "\n# inputs in front of a clock gate, at the views' slew limit (flow/lib/view_checks.tcl)\n"
    append text "set_input_transition $::gate_slew_limit \[get_ports {$gate_inputs}\]\n"
  }
  return $text
}

# Write the limit into the view on each input in front of a gate.
proc limit_gate_slew {library gate_inputs} {
  set stream [open $library]
  set lines [split [read $stream] "\n"]
  close $stream
  set wanted [dict create]
  foreach name $gate_inputs {
    dict set wanted $name 1
  }
  set limited 0
  set out {}
  foreach line $lines {
    lappend out $line
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && [dict exists $wanted $name]} {
      lappend out "$indent  max_transition : [format %.1f $::gate_slew_limit];"
      incr limited
    }
  }
  if {$limited != [llength $gate_inputs]} {
    error "views: $limited of [llength $gate_inputs] inputs in front of a clock gate found in $library"
  }
  set stream [open $library w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "views: slew limit $::gate_slew_limit ps on $limited inputs in front of a clock gate: $gate_inputs"
}

# Time each input check of the view again with the constraints' derates,
# and write the values into the view. Called last in the session, since it
# changes the constraints: no uncertainty, every input at 0 ps from the clock
# and nothing timed to the outputs, so that the worst path from an input is
# that of its check. A check is then the period less the setup slack, or the
# negative hold slack, as write_timing_model takes it without derates.
proc derated_checks {library} {
  set stream [open $library]
  set lines [split [read $stream] "\n"]
  close $stream

  # find the scalar values of each input's setup and hold checks
  set checks {}
  set pin ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
      set type $kind
    } elseif {[regexp {timing_type :} $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
      set edge $rf
    } elseif {$type ne "" && $edge ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      lappend checks [list $index $pin $type $edge $value]
      set edge ""
    }
    incr index
  }
  if {![llength $checks]} {
    error "views: no input check found in $library"
  }

  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set_clock_uncertainty 0 [all_clocks]
  set ports {}
  foreach check $checks {
    lappend ports [lindex $check 1]
  }
  set ports [get_ports [lsort -unique $ports]]
  set_input_delay 0 -clock $clock $ports
  set_false_path -to [all_outputs]

  # time the checks with the derates, then without
  set derated [check_values $checks $period]
  unset_timing_derate
  set plain [check_values $checks $period]

  set worst 0.0
  foreach check $checks value $plain {
    set error [expr {abs($value - [lindex $check 4])}]
    if {$error > 0.05} {
      error "views: [lindex $check 1] [lindex $check 2] [lindex $check 3] timed at [format %.2f $value] ps without derates, the model has [lindex $check 4]"
    }
    set worst [expr {max($worst, $error)}]
  }

  # write the derated values
  set largest 0.0
  set largest_check ""
  foreach check $checks value $derated {
    lassign $check index pin type edge old
    set line [lindex $lines $index]
    regsub {values\("[-0-9.]+"\)} $line "values(\"[format %.5f $value]\")" line
    lset lines $index $line
    if {$value - $old > $largest} {
      set largest [expr {$value - $old}]
      set largest_check "$pin $type $edge"
    }
  }
  set stream [open $library w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  puts "views: [llength $checks] input checks timed again with derates (model's values met to [format %.3f $worst] ps without); largest change +[format %.1f $largest] ps at $largest_check"
}

# The check values in the order of the list.
proc check_values {checks period} {
  set values {}
  foreach check $checks {
    lassign $check index pin type edge old
    set port [get_ports $pin]
    set delay [expr {$type eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
    if {$path eq ""} {
      error "views: no timed path from $pin for its $type check"
    }
    set slack [get_property $path slack]
    lappend values [expr {$type eq "setup" ? $period - $slack : -$slack}]
  }
  return $values
}
