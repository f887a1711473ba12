# Clock leaf nets over a slew target

# Sign-off limits the slew at every register's clock pin. A leaf net of
# the tree can miss that limit after a new route takes its far loads on a
# longer path: on the 1.1 top, the whole-level route left the stage
# registers of u_regs 52 to 59 um from their BUFx24 at 60.7 ps at TT
# (limit 60). The cure that adds cells only is a clone of the net's
# driver, fed from the driver's own input net and placed among the far
# loads, which take it as their driver: their clock then passes as many
# buffers as before, and both nets are shorter.

# Return the nets of the register clock pins whose slew (the worst over
# the loaded corners) is over the target (ps). Clock gates are no
# registers and are left out, as sign-off leaves them out of the count.
proc clock_slew_nets {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set name [get_full_name $net]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
          dict set nets $name $slew
        }
      }
    }
  }
  return $nets
}

# Clone the driver of a clock net for its far loads: those further from
# the driver than half the furthest. The clone has the driver's master,
# takes its input net, and is placed at the middle of the far loads,
# where legalizing puts it on the nearest free sites. Returns the clone's
# name, or an empty string where the driver is no buffer or fewer than
# two loads are far.
proc clone_clock_driver {net_name prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $net_name]]
  }
  if {$net eq "NULL"} {
    error "eco: clock net $net_name not found"
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {$driver eq "NULL"} {
    puts "eco: clock net $net_name has no driving cell, left alone"
    return ""
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set input [$driver_inst findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "eco: clock net $net_name is driven by [$master getName], left alone"
    return ""
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set furthest 0
  foreach load $loads {
    lassign $load -> x y
    set furthest [expr {max($furthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set far [lmap load $loads {
    lassign $load -> x y
    expr {abs($x - $driver_x) + abs($y - $driver_y) > $furthest / 2 ? $load : [continue]}
  }]
  if {[llength $far] < 2} {
    puts "eco: clock net $net_name has [llength $far] far loads, left alone"
    return ""
  }
  set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]

  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set clone [odb::dbInst_create $block $master ${prefix}_$index]
  $clone setOrient [$driver_inst getOrient]
  $clone setLocation [expr {$far_x - [$master getWidth] / 2}] [expr {$far_y - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block ${prefix}_net_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm Y] connect $clone_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts [format "eco: clock net %s: %d of %d loads moved to clone %s of %s at (%.1f, %.1f) um" \
    $net_name [llength $far] [llength $loads] ${prefix}_$index [$master getName] \
    [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]]
  return ${prefix}_$index
}
