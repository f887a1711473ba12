# Clock balance across the levels

# Return the clock tree path of a partition's clock pin in its Liberty view
# for the corner, as {min max} in ps, each the mean of rise and fall. The
# first value of a table is taken, which is the one at the sharpest edge.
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
    set values [regexp -all -inline {values\("([^"]*)"\)} [string range $section $start end]]
    if {[llength $values] < 4} {
      error "clock balance: ${side}_clock_tree_path on clk in $library has no rise and fall"
    }
    set rise [lindex [split [lindex $values 1] ","] 0]
    set fall [lindex [split [lindex $values 3] ","] 0]
    lappend path [expr {($rise + $fall) / 2.0}]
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

# Write reports/STAGE_clock_balance.txt and print it. Each partition's own
# registers are taken to lie between its pin's arrival plus the minimum and
# plus the maximum clock tree path of its view, and the top's registers are
# timed at their clock pins. Returns the slow corner's offset (ps) of the
# top's mean register arrival from the mean of the partitions' midpoints.
proc report_clock_balance {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_balance.txt w]
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set offset 0.0
  foreach corner {slow fast} {
    set line_head "clock balance $stage $corner:"

    # top registers
    set times {}
    foreach pin [all_registers -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend times [clock_arrival $pin $corner]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set top_min [tcl::mathfunc::min {*}$times]
    set top_max [tcl::mathfunc::max {*}$times]
    set lines [list [format "%s top registers %d, %.1f to %.1f ps, mean %.1f ps" \
      $line_head [llength $times] $top_min $top_max $top_mean]]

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
      lassign [view_tree_path [$master getName] $corner] tree_min tree_max
      set first [expr {$arrival + $tree_min}]
      set last [expr {$arrival + $tree_max}]
      set earliest [expr {min($earliest, $first)}]
      set latest [expr {max($latest, $last)}]
      lappend middles [expr {($first + $last) / 2.0}]
      lappend lines [format "%s %-9s pin %.1f ps, own tree %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $line_head [$inst getName] $arrival $tree_min $tree_max $first $last]
    }
    set middle [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    lappend lines [format "%s top mean %+.1f ps from the partitions' mean midpoint" \
      $line_head [expr {$top_mean - $middle}]]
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
