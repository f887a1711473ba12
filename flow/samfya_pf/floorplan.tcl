# Top floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set channel [expr {$::env(CHANNEL_ROWS) * 0.27}]
set column [expr {$::env(COLUMN_SITES) * 0.054}]

# Return the partition instance of that name with its master's size.
proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no partition $name"
  }
  set master [$inst getMaster]
  return [list $inst [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Return the number of the instance's signal pins that are off the top's
# routing tracks, by layer.
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set off {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      dict incr off [$layer getName]
    }
  }
  return $off
}

# Place a partition with its lower-left corner at x y (um), on the rows and
# sites, and lock it. Pins off the routing tracks are reported, since the
# router reaches pins on M2 to M7 only on their tracks.
proc place_partition {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %-9s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  dict for {layer count} [pins_off_track $inst] {
    puts "floorplan: [$inst getName] has $count $layer pins off the top's tracks"
  }
}

# bank block
# Each bank has its pins on one short edge near one end (east and north in
# its own frame). The orientations turn every copy's pin corner towards the
# crossing of the column and the middle channel, so all four see the same
# wires to the hub.
lassign [partition u_bank0] bank0 bank_width bank_height
set west $left
set east [expr {$left + $bank_width + $column}]
set south $bottom
set north [expr {$bottom + $bank_height + $channel}]
place_partition $bank0 $west $north MX
place_partition [lindex [partition u_bank1] 0] $west $south R0
place_partition [lindex [partition u_bank2] 0] $east $north R180
place_partition [lindex [partition u_bank3] 0] $east $south MY

# Return the extent (um) of a partition's own routing obstructions in the
# top's frame, for the orientations that the floorplan uses.
proc partition_core {inst} {
  set master [$inst getMaster]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "floorplan: [$master getName] has no routing obstruction"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] has orientation $orient"
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  set origin [$inst getBBox]
  return [lmap value [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
    [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]] {ord::dbu_to_microns $value}]
}

# builder
# It is centred under the burst pins and against the pin strip, with its
# request and response pins on its south edge facing the column. The x
# origin is kept on 0.432 um, which is both the site and the M5 grid.
lassign [partition u_builder] builder builder_width builder_height
set builder_x [expr {round(($left + $right - $builder_width) / 2 / 0.432) * 0.432}]
set builder_y [expr {$north + $bank_height + $channel}]
place_partition $builder $builder_x $builder_y R0

# The partitions' abstracts stop at M5, because the global router takes
# the top routing layer over a macro as blocked wherever the macro
# obstructs the layer below it. M6 over each partition's core is blocked
# here instead, for the top's signal wires only, so that the top keeps M7
# there and its M7 straps still reach the partitions' M6 supply straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set core [partition_core $inst]
  create_obstruction -region $core -layer M6 -inst [$inst getName] -except_pg
  puts [format "floorplan: %-9s M6 blocked over %.3f %.3f to %.3f %.3f" [$inst getName] {*}$core]
}

# Return a soft placement blockage over a box in um.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.3f %.3f to %.3f %.3f" $x0 $y0 $x1 $y1]
  return $blockage
}

# Lay the crossbar out so that no wire bundle crosses the die's centre line
# twice. Every request bit reaches both bank pairs and every response bit
# comes from both, so about 650 nets cross that line, and only the upper
# and middle channels carry horizontal wires there. Each pair's request
# station is fenced into the upper channel above that pair's pins (the
# fence is made by flow/samfya_pf/station.tcl after global placement) and
# drives the pins on M7 over the north bank. The response stations stay
# in the middle channel beside the pins, and the merged responses rise
# through the column to the builder's response pins above it.
set column_left [expr {$left + $bank_width}]
set column_right [expr {$column_left + $column}]
set upper_bottom [expr {$north + $bank_height}]
set fence_left [expr {$builder_x + 20.0}]
set fence_right [expr {$builder_x + $builder_width - 20.0}]
set stream [open $::env(RESULTS_DIR)/station_fence.txt w]
puts $stream [list $fence_left $upper_bottom $fence_right $builder_y]
close $stream
puts [format "floorplan: request station fence %.3f %.3f to %.3f %.3f" \
  $fence_left $upper_bottom $fence_right $builder_y]

# Keep the upper channel and the column between the north banks free of
# placed logic, for the request and response wires. The global placer
# honours these blockages and the detailed placer does not, so the station
# can still be moved into its fence after global placement, and repair
# buffers may still be legalized there.
soft_blockage $left $upper_bottom $right $builder_y
soft_blockage $column_left $north $column_right [expr {$north + $bank_height}]

puts [format "floorplan: column %.3f um, middle channel %.3f um, upper channel %.3f um" \
  $column $channel [expr {$builder_y - $north - $bank_height}]]
puts [format "floorplan: pin strip %.3f um, %.3f um beside the builder on each side" \
  [expr {$top - $builder_y - $builder_height}] [expr {$builder_x - $left}]]
