# Abstract obstructions

# Take the partition's top routing layer out of the abstract's
# obstructions. The top's global router takes M7 over any macro that
# obstructs M6 as blocked, so the top blocks M6 over the partition with a
# routing blockage of its own instead.
proc drop_top_layer_obstruction {abstract layer_name} {
  set stream [open $abstract]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set kept {}
  set in_obstructions 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
      set dropping 0
    } elseif {$in_obstructions && [regexp {^LAYER (\S+)} $words -> layer]} {
      set dropping [expr {$layer eq $layer_name}]
    }
    if {$dropping} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "views: no $layer_name obstruction in $abstract"
  }
  set stream [open $abstract w]
  puts $stream [join $kept "\n"]
  close $stream
}
