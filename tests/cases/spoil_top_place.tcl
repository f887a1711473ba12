# Spoiled copy of the placed top

# Moves u_bank2 and u_bank3 2 um east, which widens the column to 13.88 um,
# swaps every RVT cell for its SLVT twin, and moves the first event pin to
# the east end of the north edge. The database is written to
# /tmp/badcheck_top. The target check run on it must fail on the channel
# width, the SLVT share and the pin order. Run it from the project's root
# after make top-place.
read_db build/samfya_pf/results/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# widen the column
foreach name {u_bank2 u_bank3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
}

# swap RVT cells for SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} {
    continue
  }
  set twin [$db findMaster [string replace $name end end SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "spoil: $swapped cells made SLVT"

# move evt_valid to the east end
set die [$block getDieArea]
foreach bpin [[$block findBTerm evt_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm evt_valid]]
set x [expr {[$die xMax] - [ord::microns_to_dbu 1.0]}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

file mkdir /tmp/badcheck_top
write_db /tmp/badcheck_top/3_place.odb
