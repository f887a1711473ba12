# Clock balance across the levels

# Return the late cell derate that the flow constraints give every cell.
proc late_cell_derate {} {
  set stream [open $::env(FLOW_SDC)]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$} $text -> derate]} {
    error "clock balance: no late cell derate for every cell in $::env(FLOW_SDC)"
  }
  return $derate
}

# Return the clock tree path of a partition's clock pin in its Liberty view
# for the corner, as {min max} in ps for the rising edge, which clocks every
# register. The first value of a table is taken, which is the one at the
# sharpest edge, so the top drives each partition pin with a sharp edge.
# The view's paths carry no derate, and OpenSTA adds none to them, while
# the partition's cells are derated when the levels are timed flat. Both
# paths are therefore scaled by the late cell derate, to compare with the
# top's own late arrivals.
proc view_tree_path {master corner} {
  set library $::env(VIEW_DIR)/${master}_$corner.lib
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("clk"\)(.*?)\n    pin\(} $text -> section]} {
    error "clock balance: no clk pin in $library"
  }
  set path {}
  foreach side {min max} {
    set start [string first "timing_type : ${side}_clock_tree_path;" $section]
    if {$start < 0} {
      error "clock balance: no ${side}_clock_tree_path on clk in $library"
    }
    if {![regexp {cell_rise\([^)]*\)\s*\{[^\}]*?values\("([^"]*)"\)} [string range $section $start end] -> values]} {
      error "clock balance: ${side}_clock_tree_path on clk in $library has no rise value"
    }
    lappend path [expr {[lindex [split $values ","] 0] * [late_cell_derate]}]
  }
  return $path
}

# Return the late arrival (ps) of the clock's rising edge at a pin, in one
# scene. OpenSTA's pin properties take the worst over all scenes, so the
# paths on the pin's vertex are read and picked by the scene in their tag.
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] || $name ne $scene} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock balance: no propagated clock at [get_full_name $pin] in scene $scene"
  }
  return $latest
}

# A spare flip-flop (spare_NN_dff_INDEX, the specification's Spare cells)
# keeps its clock pin tied low until a change uses it, so it has no clock
# arrival. Only a spare whose clock pin a TIELO cell drives is left out;
# any other register without a propagated clock stops the report.
proc tied_spare_clock {inst} {
  if {![regexp {^spare_[0-9]+_dff_[0-9]+$} [$inst getName]]} {
    return 0
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Write reports/STAGE_clock_balance.txt and print it. Each partition's own
# registers are taken to lie between its pin's arrival plus the minimum and
# plus the maximum clock tree path of its view. The top's registers and
# clock gates are timed at their clock pins. Returns the slow corner's
# offset (ps) of the top's mean register arrival from the partitions' mean
# midpoint.
proc report_clock_balance {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_balance.txt w]
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set offset 0.0
  foreach corner {slow fast} {
    set line_head "clock balance $stage $corner:"

    # top registers and clock gates
    set times {}
    set gates {}
    set spares 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} {
        continue
      }
      if {[tied_spare_clock $inst]} {
        incr spares
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend gates [clock_arrival [get_pins [$inst getName]/CLK] $corner]
      } else {
        lappend times [clock_arrival [get_pins [$inst getName]/CLK] $corner]
      }
    }
    set top_mean [mean $times]
    set top_min [tcl::mathfunc::min {*}$times]
    set top_max [tcl::mathfunc::max {*}$times]
    set lines [list [format "%s top registers %d, %.1f to %.1f ps, mean %.1f ps" \
      $line_head [llength $times] $top_min $top_max $top_mean]]
    lappend lines "$line_head $spares spare flip-flops with their clock pins tied low left out"
    if {[llength $gates]} {
      lappend lines [format "%s top clock gates %d, %.1f to %.1f ps, mean %.1f ps" $line_head [llength $gates] \
        [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates] [mean $gates]]
    }

    # partitions
    set earliest $top_min
    set latest $top_max
    set middles {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [clock_arrival $pin $corner]
      set slew [get_property $pin slew_max_rise]
      lassign [view_tree_path [$master getName] $corner] tree_min tree_max
      set first [expr {$arrival + $tree_min}]
      set last [expr {$arrival + $tree_max}]
      set earliest [expr {min($earliest, $first)}]
      set latest [expr {max($latest, $last)}]
      lappend middles [expr {($first + $last) / 2.0}]
      lappend lines [format "%s %-9s pin %.1f ps (slew %.1f ps), own tree %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $line_head [$inst getName] $arrival $slew $tree_min $tree_max $first $last]
    }
    set middle [mean $middles]
    lappend lines [format "%s partitions' mean midpoint %.1f ps, top mean %+.1f ps from it" \
      $line_head $middle [expr {$top_mean - $middle}]]
    lappend lines [format "%s across levels, insertion %.1f ps (limit 595), skew %.1f ps (limit 100)" \
      $line_head $latest [expr {$latest - $earliest}]]
    if {$corner eq "slow"} {
      set offset [expr {$top_mean - $middle}]
    }
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
  close $report
  return $offset
}
