# Pin placement helpers

# Pins stand PIN_TRACKS tracks apart (two unless the level sets it): M4 and
# M6 on the east and west edges, M5 on the north and south edges.
proc pins_per_um {edge} {
  set tracks 2
  if {[info exists ::env(PIN_TRACKS)]} {
    set tracks $::env(PIN_TRACKS)
  }
  if {$edge in {left right}} {
    return [expr {1 / (0.048 * $tracks) + 1 / (0.064 * $tracks)}]
  }
  return [expr {1 / (0.048 * $tracks)}]
}

# Return the ports that match any of the patterns, in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Return the length of edge that the groups need, with 10% to spare.
proc pin_span {edge groups} {
  set count 0
  foreach patterns $groups {
    incr count [llength [ports_matching $patterns]]
  }
  return [expr {1.1 * $count / [pins_per_um $edge]}]
}

# Give each group its own stretch of the edge between from and to (um), in
# the order given and sized by its pin count. Inside a stretch the placer
# orders the pins by wire length over both layers, since a strict bit order
# would hold a group to one layer.
proc pin_groups {edge from to groups} {
  set lists {}
  set total 0
  foreach patterns $groups {
    set names [ports_matching $patterns]
    lappend lists $names
    incr total [llength $names]
  }
  set start $from
  foreach names $lists patterns $groups {
    set stop [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    set region [format "%s:%.3f-%.3f" $edge $start $stop]
    set_io_pin_constraint -region $region -pin_names $names
    puts [format "pins: %4d %-28s %s" [llength $names] $patterns $region]
    set start $stop
  }
}
