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

# Return the stretches of an edge, in the partition's own frame, that lie
# under the top's M5 straps, so that no pin is placed where the top cannot
# reach it on M5. The top's straps are pairs 0.12 um wide with 0.072 um
# between, 5.4 um apart, starting 2.46 um from the top's die edge. Each
# origin is a copy's x in the top and whether that copy is mirrored about y.
proc strap_stretches {from to width origins} {
  set stretches {}
  foreach {origin mirrored} $origins {
    foreach start {2.46 2.652} {
      for {set strap [expr {$start - 5.4 * ceil(($origin + 10.0) / 5.4)}]} {$strap < $origin + $width + 5.4} {set strap [expr {$strap + 5.4}]} {
        if {$mirrored} {
          set low [expr {$origin + $width - $strap - 0.12}]
        } else {
          set low [expr {$strap - $origin}]
        }

        # keep half a track clear on each side of the strap
        set low [expr {$low - 0.024}]
        set high [expr {$low + 0.168}]
        if {$high > $from && $low < $to} {
          lappend stretches [list $low $high]
        }
      }
    }
  }
  return $stretches
}

# Keep the pin placer off the given stretches of an edge.
proc exclude_stretches {edge stretches} {
  foreach stretch $stretches {
    lassign $stretch low high
    append ::env(PLACE_PINS_ARGS) [format " -exclude %s:%.3f-%.3f" $edge $low $high]
  }
  puts "pins: [llength $stretches] stretches of the $edge edge under the top's M5 straps left free"
}

# Give each group its own stretch of a north or south edge between from and
# to (um), like pin_groups, but share out the free M5 tracks rather than the
# length, so that the stretches under the top's straps count for nothing.
proc pin_groups_on_tracks {edge from to groups stretches} {
  set free {}
  for {set x [expr {0.012 + 0.048 * ceil(($from - 0.012) / 0.048)}]} {$x <= $to} {set x [expr {$x + 0.048}]} {
    set blocked 0
    foreach stretch $stretches {
      if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  set lists {}
  set total 0
  foreach patterns $groups {
    set names [ports_matching $patterns]
    lappend lists $names
    incr total [llength $names]
  }
  if {$total > [llength $free]} {
    error "pins: $total pins for [llength $free] free tracks on the $edge edge"
  }
  set first 0
  set taken 0
  foreach names $lists patterns $groups {
    incr taken [llength $names]
    set last [expr {int(ceil(double($taken) * [llength $free] / $total)) - 1}]
    set start [expr {[lindex $free $first] - 0.024}]
    set stop [expr {[lindex $free $last] + 0.024}]
    set region [format "%s:%.3f-%.3f" $edge $start $stop]
    set_io_pin_constraint -region $region -pin_names $names
    set label [expr {[llength $patterns] > 4 ? "[lrange $patterns 0 1] ..." : $patterns}]
    puts [format "pins: %4d %-28s %s, %d free tracks" [llength $names] $label $region [expr {$last - $first + 1}]]
    set first [expr {$last + 1}]
  }
}
