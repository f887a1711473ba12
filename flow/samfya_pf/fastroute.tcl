# Top global-route layers

source $::env(PLATFORM_DIR)/fastroute.tcl

# With the clock tree and its hold buffers in, thirty rounds of rip-up
# ended with 2 and then 4 gcells one track over at the platform's 25%
# adjustment, at the upper end of the column and in the pin strip, and the
# router asked for 22% (GRT-0704). The flow's incremental routes after
# repair allow no overflow at all, so the top routes at 20%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set below_top [$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] - 1}]]

# Check the partition abstracts. The global router takes the top routing
# layer over a macro as blocked whenever the macro obstructs the layer
# below it, and halves it for the fat via besides, which left the crossbar
# no M7 over the banks. The abstracts therefore stop at M5, and a routing
# blockage of the top covers M6 over each partition.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked_below_top 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $below_top} {
      set blocked_below_top 1
    }
  }
  if {$blocked_below_top} {
    puts "fastroute: WARNING [$master getName] obstructs [$below_top getName], so the global router takes [$top_layer getName] over [$inst getName] as blocked"
    continue
  }

  # Without M6 in the abstract, only that blockage keeps the top's wires
  # off the partition's own M6 routing.
  if {![$inst isPlaced]} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] eq $inst && [[$obstruction getBBox] getTechLayer] eq $below_top} {
      set covered 1
    }
  }
  if {!$covered} {
    error "fastroute: [$inst getName] has no [$below_top getName] routing blockage over it"
  }
}

# Over a partition the top owns only M7. The edge strips of a partition
# lie outside its obstructions, and the global router would run the
# crossbar there on M2 to M6, so these layers get no capacity over the
# whole partition.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
