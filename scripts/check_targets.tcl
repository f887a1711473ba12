# Floorplan and scan target check

# Reads a level's synthesized and placed databases (or the one that
# CHECK_DB names, such as 6_final.odb) and holds them to the level's targets
# in flow/LEVEL/targets.tcl. Every failed item is printed, and the script
# exits with status 1 if any item failed or could not be judged.
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(PROJECT_ROOT)/flow/$level/targets.tcl

set failures 0
set checks 0

proc judge {ok item detail} {
  incr ::checks
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_tap {name} {
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

puts "check_targets: $level, results in $results"

# read the placed design, then the synthesized one in a database of its own
set checked_db 3_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set checked_db $::env(CHECK_DB)
}
puts "check_targets: judging $results/$checked_db"
read_db $results/$checked_db
set synth_db [odb::read_db [odb::dbDatabase_create] $results/1_synth.odb]
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![is_tap [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# judge the starting utilization against the floorplan's core
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $targets utilization]} {
  set low [expr {[dict get $targets utilization] - [dict get $targets utilization_tolerance]}]
  set high [expr {[dict get $targets utilization] + [dict get $targets utilization_tolerance]}]
  judge [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of a %.1f um2 core from the synthesized netlist, target %.1f%% to %.1f%%" $utilization $core_area $low $high]
}

# the rest is judged on the placed design
set block [ord::get_db_block]
set die [$block getDieArea]

# macros: count, orientation, inside the core, keep-out around each
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == [dict get $targets macros]}] macro_count \
  "[llength $macros] macros, target [dict get $targets macros]"
foreach inst $macros {
  set orient [$inst getOrient]
  judge [expr {[lsearch -exact [dict get $targets macro_orients] $orient] >= 0}] "orientation [$inst getName]" \
    "$orient, allowed [dict get $targets macro_orients]"
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  judge $inside "inside [$inst getName]" [format "macro at %.2f %.2f to %.2f %.2f um" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# macros overlap no other macro
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
judge [expr {$overlaps == 0}] macro_overlap "$overlaps pairs of overlapping macros"

# channels: every gap between two macros that face each other
if {[dict exists $targets channel_max]} {
  set limit [dict get $targets channel_max]
  set widest 0.0
  set channels 0
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] eq [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set gap ""
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
      } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
      }
      if {$gap eq ""} {
        continue
      }

      # a gap with another macro inside it is no channel
      set gap_box [list [expr {min([$a xMax], [$b xMin])}] [expr {min([$a yMax], [$b yMin])}] \
        [expr {max([$a xMax], [$b xMin])}] [expr {max([$a yMax], [$b yMin])}]]
      set blocked 0
      foreach third $macros {
        set c [$third getBBox]
        if {[$c xMax] > max([$a xMin], [$b xMin]) && [$c xMin] < min([$a xMax], [$b xMax]) \
            && [$c yMin] >= [lindex $gap_box 1] && [$c yMax] <= [lindex $gap_box 3] && $overlap_x > 0} {
          set blocked 1
        }
        if {[$c yMax] > max([$a yMin], [$b yMin]) && [$c yMin] < min([$a yMax], [$b yMax]) \
            && [$c xMin] >= [lindex $gap_box 0] && [$c xMax] <= [lindex $gap_box 2] && $overlap_y > 0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr channels
      set widest [expr {max($widest, $gap)}]
      puts [format "check_targets: channel %s to %s %.3f um" [$first getName] [$second getName] $gap]
    }
  }
  judge [expr {$channels > 0 && $widest <= $limit}] channel_width \
    [format "%d channels, widest %.3f um, limit %.1f um" $channels $widest $limit]
}

# threshold voltage mix of the standard cells
if {[dict exists $targets slvt_share]} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap [$master getName]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
  judge [expr {$cells > 0 && $share <= [dict get $targets slvt_share]}] slvt_share \
    [format "%d of %d cells SLVT (%.1f%%), limit %.1f%%" $slvt $cells $share [dict get $targets slvt_share]]
}

# every supply pin of every instance on a supply net
set loose 0
set first_loose ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$first_loose eq ""} {
        set first_loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
judge [expr {$loose == 0}] supply_pins "$loose supply pins off their supply net $first_loose"

# keep-outs: no standard cell within the halo of a macro
set halo_x [ord::microns_to_dbu [lindex [dict get $targets keepout] 0]]
set halo_y [ord::microns_to_dbu [lindex [dict get $targets keepout] 1]]
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder "[$inst getName] by [$macro getName]"
      }
    }
  }
}
judge [expr {$intruders == 0}] keepout "$intruders cells within [dict get $targets keepout] um of a macro $first_intruder"

# every cell placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# pins: every signal pin on its edge, in the stated order along it
proc pin_place {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
  }
  return $box
}

proc pin_edge {box die} {
  set tolerance [ord::microns_to_dbu 0.5]
  if {[$box yMax] >= [$die yMax] - $tolerance} { return top }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return bottom }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return left }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return right }
  return none
}

# Return the edge that a port must be on: the first pattern of pin_edges
# that matches its name.
proc wanted_edge {name} {
  foreach {pattern edge} [dict get $::targets pin_edges] {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return none
}

set misplaced {}
set along {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set box [pin_place $bterm]
  if {$box eq ""} {
    lappend misplaced "[$bterm getName] (no pin)"
    continue
  }
  set edge [pin_edge $box $die]
  if {$edge ne [wanted_edge [$bterm getName]]} {
    lappend misplaced "[$bterm getName] ($edge)"
  }
  if {$edge eq "top" || $edge eq "bottom"} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend along [list [$bterm getName] $position $edge]
}
judge [expr {[llength $misplaced] == 0}] pin_edge \
  "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"

# pins on the stated layers only
if {[dict exists $targets pin_layers]} {
  set wrong_layer {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $targets pin_layers]} {
          lappend wrong_layer "[$bterm getName] ($layer)"
        }
      }
    }
  }
  judge [expr {[llength $wrong_layer] == 0}] pin_layers \
    "[llength $wrong_layer] signal pins off [dict get $targets pin_layers] [lrange $wrong_layer 0 4]"
}

# pins within the stated share of the edge, measured from its start
if {[dict exists $targets pin_span]} {
  lassign [dict get $targets pin_span] from to
  set outside 0
  foreach pin $along {
    set horizontal [expr {[lindex $pin 2] in {top bottom}}]
    set edge_length [expr {$horizontal ? [$die dx] : [$die dy]}]
    set share [expr {double([lindex $pin 1] - ($horizontal ? [$die xMin] : [$die yMin])) / $edge_length}]
    if {$share < $from || $share > $to} {
      incr outside
    }
  }
  judge [expr {$outside == 0}] pin_span "$outside pins outside $from to $to of the edge"
}

# pin order: the listed patterns appear in this order along the edge
if {[dict exists $targets pin_order]} {
  set sorted [lsort -integer -index 1 $along]
  set group_of {}
  foreach pin $sorted {
    set name [lindex $pin 0]
    set group -1
    set index 0
    foreach pattern [dict get $targets pin_order] {
      if {[string match $pattern $name]} {
        set group $index
        break
      }
      incr index
    }
    lappend group_of $group
  }
  set in_order 1
  set previous -1
  foreach group $group_of {
    if {$group < 0 || $group < $previous} {
      set in_order 0
    }
    set previous [expr {max($previous, $group)}]
  }
  judge $in_order pin_order "groups along the edge: [lsort -unique -integer $group_of] in pin order"
}

# scan: trace every chain from its scan_in port through SI and QN
set flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^spare_[0-9]+_dff_[0-9]+$} [$inst getName]]} {
    # Spare flip-flops stay off the chains until a change uses one.
    incr spare_flops
  } elseif {[string match SDF* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $plain] == 0}] scan_flops "[dict size $flops] scan flops, [llength $plain] flops or latches without scan [lrange $plain 0 4]"

# Return the scan flop or port that a chain net reaches, searching through
# the buffers and inverters that repair may have put on it.
proc chain_successor {net port_name} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* $master_name] || [string match INV* $master_name] || [string match HB* $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

set chain 0
set longest 0
set broken {}
set own_chains {}
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]

  # A port that feeds a partition's chain, through buffers or not, is the
  # partition's to check.
  set partition ""
  set queue [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $queue] > 0 && $partition eq ""} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set partition [$inst getName]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  if {$partition ne ""} {
    puts "check_targets: scan_in\[$chain\] feeds a chain of $partition"
    incr chain
    continue
  }
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set found [chain_successor $net "scan_out\[$chain\]"]
    if {[llength $found] == 0} {
      break
    }
    if {[lindex $found 0] eq "port"} {
      set ended 1
      break
    }
    set inst [lindex $found 1]
    if {[dict exists $flops [$inst getName]]} {
      dict incr flops [$inst getName]
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken $chain
  }
  set longest [expr {max($longest, $length)}]
  puts "check_targets: chain $chain has $length flops"
  lappend own_chains $chain
  incr chain
}
set own [llength $own_chains]
judge [expr {$own == [dict get $targets chains]}] chain_count "$own chains of this level's flops, target [dict get $targets chains]"
judge [expr {[llength $broken] == 0}] chain_ends "chains not ending on their scan_out port: $broken"
judge [expr {$longest <= [dict get $targets chain_limit]}] chain_length "longest chain $longest flops, limit [dict get $targets chain_limit]"
set unchained 0
dict for {name visits} $flops {
  if {$visits != 1} {
    incr unchained
  }
}
puts "check_targets: $spare_flops spare flip-flops left out of the chain cover"
judge [expr {$unchained == 0 && [dict size $flops] > 0}] chain_cover "$unchained scan flops not on exactly one chain"

# routing layers of the flow's settings
judge [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $targets top_layer]}] routing_layer \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $targets top_layer]"

puts "check_targets: $checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
