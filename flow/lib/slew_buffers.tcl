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

# Insert a named buffer in front of some load pins at x y (dbu). Left to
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
}

# Buffer the far loads of a net and return the number of buffers. The
# loads more than 30 um from the driver get a BUFx12f beside the driver,
# unless the driver is a buffer of that size already, and a BUFx4f beside
# themselves when they lie more than 60 um away. A net that crosses a
# partition is thus driven hard across it and ends at one small input,
# and both buffers sit where the pins are, in the channels.
proc buffer_far_loads {net prefix} {
  set near [ord::microns_to_dbu 30]
  set across [ord::microns_to_dbu 60]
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

  # buffer at the driver, then at the far loads
  set inserted 0
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^BUFx(\d+)} $master -> drive] || $drive < 12} {
    slew_buffer $prefix BUFx12f_ASAP7_75t_L $pins $driver_x $driver_y
    incr inserted
  }
  if {abs($far_x - $driver_x) + abs($far_y - $driver_y) > $across} {
    slew_buffer $prefix BUFx4f_ASAP7_75t_L $pins $far_x $far_y
    incr inserted
  }
  return $inserted
}
