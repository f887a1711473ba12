# Bump feed points for the top's static IR-drop analysis

# The chip feeds each rail through 16 um bump pads on a 50 um pitch, VDD
# pads at (25 + 50i, 25 + 50j) um and VSS pads halfway between them on the
# diagonal. Every M9 strap of the pad's rail that lies under a pad gets
# three feed points, at the pad's centre line and 6 um to either side.
# Writes the [power] sources for sign-off from the top's database named
# by BUMPS_DB into the file named by BUMPS_OUT.
set source_db $::env(BUMPS_DB)
set output $::env(BUMPS_OUT)
read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# collect the M9 straps of one supply net as {x0 x1 y0 y1} in um
proc straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {![llength $found]} {
    error "bumps: no M9 strap on $net_name"
  }
  return $found
}

# Return the feed points of the pads of one rail.
proc feed_points {net_name first_x first_y width height} {
  set points {}
  set pads 0
  for {set x $first_x} {$x + 8.0 <= $width} {set x [expr {$x + 50.0}]} {
    for {set y $first_y} {$y + 8.0 <= $height} {set y [expr {$y + 50.0}]} {
      incr pads
      set fed 0
      foreach strap [straps $net_name] {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2.0}]
        if {$centre < $x - 8.0 || $centre > $x + 8.0} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        error "bumps: the $net_name pad at $x $y lies over no $net_name strap"
      }
    }
  }
  puts "bumps: $net_name $pads pads, [llength $points] feed points"
  return $points
}

set vdd [feed_points VDD 25.0 25.0 $width $height]
set vss [feed_points VSS 50.0 50.0 $width $height]

set stream [open $output w]
puts $stream "# Bump feed points of the top, written by scripts/bumps.tcl from"
puts $stream "# [file tail $source_db]; write it again when the die or its M9 straps change."
puts $stream ""
puts $stream "\[power\]"
puts $stream "sources.VDD = \[\n  [join $vdd ",\n  "],\n\]"
puts $stream "sources.VSS = \[\n  [join $vss ",\n  "],\n\]"
close $stream
puts "bumps: $output"
