# Hold buffers in front of failing endpoints

# The resizer's hold repair runs on global-route parasitics, and on the
# fifth bank build it found no hold violation (RSZ-0033) where the
# extracted wires gave -6.8 ps at the fast corner on the tag array's write
# data pins. These procedures work on the parasitics that are loaded, the
# extracted ones in an ECO round, and put a buffer straight in front of
# each endpoint that misses.

source $::env(FLOW_LIB)/slew_buffers.tcl

# Return {pin hold_slack_ps} for each endpoint whose hold slack is under
# the margin (ps), worst first.
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend misses [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return $misses
}

# Return the worst setup slack (ps) at a pin over every corner.
proc setup_slack_at {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  sta::time_sta_ui [$path slack]
}

# Return {pin hold_slack_ps} for each endpoint of this level that the
# files of flat timing (hold_endpoints.txt, "slack pin" a line) list under
# the margin (ps). Flat timing names cells without the backslashes that
# the database puts before brackets. An endpoint inside a partition is no
# pin of this level and is reported and left out. A line that does not
# read as a slack and a pin stops the round.
proc flat_hold_misses {files margin} {
  set misses [dict create]
  foreach file $files {
    set stream [open $file]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^(-?[\d.]+) (\S+)$} $line -> slack name]} {
        error "eco: unreadable line in $file: $line"
      }
      if {$slack >= $margin} {
        continue
      }
      if {[dict exists $misses $name] && [dict get $misses $name] <= $slack} {
        continue
      }
      dict set misses $name $slack
    }
  }
  set found {}
  dict for {name slack} $misses {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts "eco: flat hold endpoint not at this level: $name ($slack ps)"
      continue
    }
    lappend found [list [get_full_name $pin] $slack]
  }
  puts "eco: [llength $found] endpoints of this level under $margin ps of flat hold slack, [expr {[dict size $misses] - [llength $found]}] elsewhere"
  return [lsort -real -index 1 $found]
}

# Buffer the inputs that miss hold by less than the margin, one buffer
# in front of each such pin a pass, for at most the given passes. A pin is
# left alone where its setup slack is under the setup margin plus the
# buffer's delay (the guard, ps). The first pass also buffers the given
# extra misses ({pin slack} each, from flat timing), once each. Returns the
# number of buffers.
proc buffer_hold_misses {cell prefix hold_margin setup_margin guard passes {extra {}}} {
  set inserted 0
  set left {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set misses [hold_misses $hold_margin]
    if {$pass == 1 && [llength $extra]} {
      set seen [dict create]
      foreach miss $misses {
        dict set seen [lindex $miss 0] 1
      }
      foreach miss $extra {
        if {![dict exists $seen [lindex $miss 0]]} {
          lappend misses $miss
        }
      }
    }
    set buffered 0
    set left {}
    foreach miss $misses {
      lassign $miss name slack
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        lappend left "$name (port)"
        continue
      }
      if {[setup_slack_at $pin] < $setup_margin + $guard} {
        lappend left "$name (setup)"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] -> x y
      slew_buffer $prefix $cell $pin $x $y
      incr buffered
    }
    incr inserted $buffered
    puts [format "eco: hold pass %d, %d endpoints under %.1f ps, %d buffered" \
      $pass [llength $misses] $hold_margin $buffered]
    if {!$buffered} {
      break
    }
  }
  foreach name $left {
    puts "eco: hold endpoint left unbuffered: $name"
  }
  return $inserted
}
