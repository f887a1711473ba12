# Input checks of the timing views

# write_timing_model leaves the derates out of its input checks, and takes
# each check at the slew of the driver beside the pin. Both made the top
# read the bank's lkp_valid 40 ps better than flat timing did
# (runs/view_checks.rst). Every check is therefore timed again with the
# derates, and inputs in front of a clock gate carry a slew limit at which
# the slow view takes their checks.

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

# Time the view's input checks again with the derates. Call it last, since
# it changes the constraints: with no uncertainty, every input at 0 ps and
# no output timed, a check is the period less the worst setup slack from
# its input, or the negative hold slack. The same timing without derates
# must give the model's own values first.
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
