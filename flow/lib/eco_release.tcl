# Release ECO on a signed-off level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/spares.tcl

# read the released database
set base $::env(ECO_BASE)
puts "eco_release: starting from $base/6_final.odb"
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# record every cell's master and place, and every net's pins
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [pins_of $net]
  }
}

# Open the global routes for changes. The router starts from the guides
# that the released database keeps, and routes only the nets that the ECO
# makes or changes.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# make the functional change
set eco_cells {}
if {[file exists $::env(LEVEL_DIR)/eco_change.tcl]} {
  source $::env(LEVEL_DIR)/eco_change.tcl
}

# Place each new cell at the centre of its placed pins, in the order made,
# on sites that only fillers and decaps held.
set removed {}
foreach inst $eco_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![$owner isPlaced]} {
        continue
      }
      set box [$other getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "eco_release: [$inst getName] has no placed neighbour"
  }
  set x_um [expr {$x / $count / [$block getDefUnits]}]
  set y_um [expr {$y / $count / [$block getDefUnits]}]
  lappend removed {*}[free_space_place $inst $x_um $y_um]
  puts [format "eco_release: %s placed at (%.2f, %.2f) um for (%.2f, %.2f)" [$inst getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double([$block getDefUnits])}}] $x_um $y_um]
}

# add the spare clusters
set spare_radius $::env(ECO_SPARE_RADIUS)
set clusters [plan_spare_clusters $spare_radius]
set index 0
set spare_cells 0
foreach centre $clusters {
  lassign [place_spare_cluster $index {*}$centre] added spare_removed
  incr spare_cells [llength $added]
  lappend removed {*}$spare_removed
  incr index
}
puts "eco_release: [llength $clusters] spare clusters within $spare_radius um of every cell, $spare_cells cells"
puts "eco_release: [llength $removed] fillers and decaps removed to make room"
set stream [open $::env(REPORTS_DIR)/9_eco_removed_fill.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream

# No released cell may have moved or changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco_release: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco_release: $moved released cells moved or changed"
}

# Take the fillers and decaps out while routing, and put each back as it
# was afterwards, as the flow routed the released level before filling it.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[spares::is_fill [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco_release: [llength $fill_cells] fillers and decaps taken out for routing"

# Destroy the wires of every net whose pins changed, so that the router
# connects them again. Every other net keeps its released wires and its
# guides, and the router moves only those that a new cell or one of the
# new wires is in the way of. Without their guides it could not: the bank
# stayed at about 220 violations through its second pass, 73 of them
# against the new cells and the rest between released clock wires and the
# rails, away from any new cell.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pins_of $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
puts "eco_release: [llength $rerouted] nets new or changed, routed again"
global_route -end_incremental

# With ECO_RELEASE_ROUTE_ALL = 1 the wires of every signal net are destroyed
# and the level is routed again from a new global route of the kept
# placement, as the release 1.0 top's ECO rounds did.
if {[env_var_exists_and_non_empty ECO_RELEASE_ROUTE_ALL] && $::env(ECO_RELEASE_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -allow_congestion
  puts "eco_release: wires of all $destroyed routed nets destroyed, the level is routed again"
}

# route the new and changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_route_drc.rpt -verbose 1
set left 0
if {[file exists $::env(REPORTS_DIR)/9_eco_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/9_eco_route_drc.rpt]
  set left [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "eco_release: detailed routing left $left violations"

# put the fill back, then fill the gaps and connect the supplies
foreach cell $fill_cells {
  lassign $cell name master_name x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every released cell but the removed fill must be back in its place.
set missing 0
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed} {
      puts "eco_release: $name is missing"
      incr missing
    }
  } elseif {$cell ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco_release: $name moved or changed"
    incr missing
  }
}
if {$missing} {
  error "eco_release: $missing released cells missing, moved or changed"
}

# Write the database before any extraction, which would drop the router's
# patches. The final report then runs on it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_release: routed database written"
