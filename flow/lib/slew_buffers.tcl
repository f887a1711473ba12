# Slew buffers on long nets

# Return the nets of every pin whose slew is over the limit, or over the
# given slew (ps) when that is tighter.
proc slew_nets {{target ""}} {
  if {$target ne ""} {
    set_max_transition $target [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  if {$target ne ""} {
    clear_max_transition
  }
  set nets [dict create]
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Clear the design's own slew limit, which leaves the library's.
proc clear_max_transition {} {
  set_max_transition 1e6 [current_design]
}

# Insert a named buffer in front of some load pins at x y (dbu), and
# return its name. Left to
# the tool, the name search for a new buffer crashed
# (dbBlock::makeNewInstName).
proc slew_buffer {prefix cell pins x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  return ${prefix}_$index
}

# Return whether a point (dbu) lies inside a hard block, with a margin.
proc inside_block {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Return the points (dbu) that split a path from x0 y0 to x1 y1 into
# stretches of at most the given length, along whichever of the two
# L-shaped paths has fewer points inside a hard block. Points inside a
# block stay in the list: legalizing moves them to the nearest row.
proc repeater_points {x0 y0 x1 y1 stretch} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $stretch)) - 1}]
  if {$count < 1} {
    return {}
  }
  set margin [ord::microns_to_dbu 2]
  set best {}
  set best_inside 1e9
  foreach first {x y} {
    set points {}
    set inside 0
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / ($count + 1)}]
      set run [expr {$first eq "x" ? abs($x1 - $x0) : abs($y1 - $y0)}]
      set sx [expr {$x1 >= $x0 ? 1 : -1}]
      set sy [expr {$y1 >= $y0 ? 1 : -1}]
      if {$first eq "x"} {
        set x [expr {$along <= $run ? $x0 + $sx * $along : $x1}]
        set y [expr {$along <= $run ? $y0 : $y0 + $sy * ($along - $run)}]
      } else {
        set y [expr {$along <= $run ? $y0 + $sy * $along : $y1}]
        set x [expr {$along <= $run ? $x0 : $x0 + $sx * ($along - $run)}]
      }
      lappend points [list [expr {round($x)}] [expr {round($y)}]]
      incr inside [inside_block $x $y $margin]
    }
    if {$inside < $best_inside} {
      set best $points
      set best_inside $inside
    }
  }
  return $best
}

# Buffer the far loads of a net and return the number of buffers. The
# loads more than 30 um from the driver get a BUFx12f beside the driver,
# unless the driver is a buffer of that size already, and a BUFx4f beside
# themselves when they lie more than 60 um away, unless they are one
# buffer's input. A net that crosses a partition is thus driven hard
# across it and ends at one small input, and both buffers sit where the
# pins are, in the channels. Between them, a BUFx12f every 120 um or
# less: on the fifth top build, 270 um from a BUFx12f to such an input
# read 686 ps at the slow corner after routing.
proc buffer_far_loads {net prefix} {
  set near [ord::microns_to_dbu 30]
  set across [ord::microns_to_dbu 60]
  set stretch [ord::microns_to_dbu 120]
  set driver NULL
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $iterm
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads [list $pin {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    return 0
  }

  # pick the far loads, or all of them if none is far
  lassign [$driver getAvgXY] -> driver_x driver_y
  set far [lmap load $loads {
    lassign $load pin x y
    expr {abs($x - $driver_x) + abs($y - $driver_y) > $near ? $load : [continue]}
  }]
  if {![llength $far]} {
    set far $loads
  }
  set pins [lmap load $far {lindex $load 0}]
  set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]

  # buffer at the driver, then at the far loads, then on the way
  set inserted 0
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^BUFx(\d+)} $master -> drive] || $drive < 12} {
    slew_buffer $prefix BUFx12f_ASAP7_75t_L $pins $driver_x $driver_y
    incr inserted
  }
  set distance [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
  set end_pins $pins
  if {$distance > $across} {
    set one_buffer [expr {[llength $pins] == 1 \
      && [string match BUF* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pins]]]]}]
    if {!$one_buffer} {
      set name [slew_buffer $prefix BUFx4f_ASAP7_75t_L $pins $far_x $far_y]
      set end_pins [get_pins $name/A]
      incr inserted
    }
  }
  # repeaters from the far end back towards the driver, each driving the
  # one after it
  set points [repeater_points $driver_x $driver_y $far_x $far_y $stretch]

  # Split a net halfway when it already has this shape and still misses
  # the limit, because its route then runs far beyond its length (the
  # seventh top build: BUFx12f to BUFx4f over 90 um, 58 fF of wire and
  # 385 ps at the slow corner).
  if {!$inserted && ![llength $points] && $distance > 2 * $near} {
    set points [repeater_points $driver_x $driver_y $far_x $far_y [expr {$distance / 2 + 1}]]
  }
  foreach point [lreverse $points] {
    lassign $point x y
    set name [slew_buffer $prefix BUFx12f_ASAP7_75t_L $end_pins $x $y]
    set end_pins [get_pins $name/A]
    incr inserted
  }
  return $inserted
}

# Split the loads of a net among buffers, each placed at the middle of its
# group, and return the number of buffers. The groups are halves of the
# loads along the longer side of their spread, halved again until each
# holds at most the given number of loads. The fifth builder had 98 loads
# of one placement buffer within 17 by 13 um at 333 ps, still 17 pins over
# the limit once that buffer was sized up to BUFx24: its load, not its
# wire, set the slew.
proc split_loads {net prefix {group_size 24}} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [get_property $pin direction] eq "input"} {
      lappend loads [list $pin {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $loads] <= $group_size} {
    return 0
  }
  set groups [list $loads]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] <= $group_size} {
      lappend done $group
      continue
    }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  foreach group $done {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    slew_buffer $prefix BUFx6f_ASAP7_75t_L [lmap load $group {lindex $load 0}] $x $y
  }
  return [llength $done]
}
