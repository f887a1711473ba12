# Timing ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/slack.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# time the routed wires at each corner, as the final report does
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Setup is judged with scan_en held at 0, as sign-off holds it in the
# functional mode. The flow's constraints leave scan_en free, which times
# its tree at the functional period in no real mode, and a reroute that
# slowed that tree by 35 ps once set off a round for nothing. Hold is
# judged with scan_en free, which covers both modes.
set scan_enable [get_ports scan_en]
set_case_analysis 0 $scan_enable
# A cell that shares its name with a net makes the written netlist
# unreadable, so such cells are renamed first.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
if {$renamed} {
  puts "eco: $renamed cells renamed that had the name of a net"
}

set setup [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]], \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] max]])}]
unset_case_analysis $scan_enable
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]

# Two more inputs of a round, which the judgement of a round leaves out:
# - ECO_FLAT_HOLD, the hold_endpoints.txt files of flat timing: each
#   endpoint of this level that they list under ECO_FLAT_HOLD_MARGIN (ps)
#   gets a hold buffer. On the 1.1 top, flat timing read the crossing from
#   the builder to the request hub 8.2 ps worse at FF than the partition
#   views did, more than the 5 ps hold margin of the rounds.
# - ECO_CLOCK_SLEW_TARGET (ps, the worst over the loaded corners): the
#   driver of each register clock net over it is cloned for its far loads
#   (clock_clone.tcl).
source $::env(FLOW_LIB)/hold_buffers.tcl
source $::env(FLOW_LIB)/clock_clone.tcl
set flat_misses {}
set clock_nets [dict create]
if {![env_var_exists_and_non_empty ECO_JUDGE_ONLY]} {
  if {[env_var_exists_and_non_empty ECO_FLAT_HOLD]} {
    set flat_misses [flat_hold_misses $::env(ECO_FLAT_HOLD) $::env(ECO_FLAT_HOLD_MARGIN)]
  }
  if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_TARGET]} {
    set clock_nets [clock_slew_nets $::env(ECO_CLOCK_SLEW_TARGET)]
    dict for {name slew} $clock_nets {
      puts [format "eco: clock net %s at %.1f ps, over the target of %s ps" $name $slew $::env(ECO_CLOCK_SLEW_TARGET)]
    }
  }
}
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0 && ![llength $flat_misses] && ![dict size $clock_nets]} {
  if {$renamed} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    puts [format "eco: no violation (setup %.1f ps, hold %.1f ps), renamed database written" $setup $hold]
    exit
  }
  puts [format "eco: no violation (setup %.1f ps, hold %.1f ps), routed database kept" $setup $hold]
  exit
}
if {[env_var_exists_and_non_empty ECO_JUDGE_ONLY]} {
  puts [format "eco: judged only, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold $slews $loads]
  exit
}
puts [format "eco: repairing setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slews $loads]
report_corners 7_eco_before

# record every cell's master and place, and every net's pins
set block [ord::get_db_block]
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [pins_of $net]
  }
}

# Open the routes for changes. The global router takes the level's own
# layer settings, as at its global-route stage. Any resize before this
# point stopped on a segmentation fault in the router's net update
# (GlobalRouter::addDirtyNet), which is called on every master swap.
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
# With ECO_KEEP_PLACED = 1 no cell of the database is sized or moved, and
# the repair only adds cells: hold buffers, and buffers on the nets over
# the slew target. This serves a layout that must keep every cell of a
# release in place (sign-off's frozen placement), such as the 1.1 top on
# release 1.0. The global routes are then opened from the guides that the
# database keeps, as the ECO stage of a release does, and not made again.
set keep_placed [expr {[env_var_exists_and_non_empty ECO_KEEP_PLACED] && $::env(ECO_KEEP_PLACED)}]
if {!$keep_placed} {
  global_route -allow_congestion
}
global_route -start_incremental

# Size the cells on the failing setup paths first, still on the extracted
# wires, since sizing makes no new net.
if {!$keep_placed} {
  set_case_analysis 0 $scan_enable
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose
  unset_case_analysis $scan_enable
}

# Return a cell's drive strength from its name (x1, x1p5, x6f), or -1.
proc drive_of {name} {
  if {![regexp {x(\d+)(p(\d+))?[a-z]*_ASAP7} $name -> whole -> fraction]} {
    return -1
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  expr {$whole + "0.$fraction"}
}

# Return the next stronger cell of an instance's function and flavour that
# the flow may use, or an empty string.
proc next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)x[0-9p]+[a-z]*_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    return ""
  }
  set here [drive_of $master]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+\[a-z\]*_ASAP7_75t_$flavour\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set drive [drive_of $name]
    if {!$barred && $drive > $here && $drive < $best_drive} {
      set best $name
      set best_drive $drive
    }
  }
  return $best
}

# Upsize the driver of every slew miss, one size a pass, on the extracted
# wires, at every level. The top's repair on global-route parasitics saw
# 102 of its 189 misses and came back from routing with setup 13.5 ps
# worse, and the fifth builder's saw 5 of its 26 (the 98 loads of one
# BUFx10 among them).
#
# With ECO_SLEW_TARGET (ps), a driver is sized up as long as its net's
# slew is over that target, below the library's limit. A round that routes
# the whole level again (ECO_ROUTE_ALL) moves slews elsewhere too: on the
# seventh top build such a route took _09501_/A from 309.5 to 322.2 ps and
# two more pins over the 320 ps limit (rises of 12.6 and 12.8 ps).
set slew_target ""
if {[env_var_exists_and_non_empty ECO_SLEW_TARGET]} {
  set slew_target $::env(ECO_SLEW_TARGET)
}
for {set pass 1} {!$keep_placed && $pass <= 3} {incr pass} {
  if {$slew_target ne ""} {
    set_max_transition $slew_target [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  if {$slew_target ne ""} {
    set over [sta::max_slew_violation_count]
    set_max_transition 1e6 [current_design]
  }
  set drivers [dict create]
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    # Look the pin up through the timer, since the database spells a
    # bracket in an instance name with a backslash.
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $found]
    if {$iterm eq "NULL"} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      set load $iterm
      set iterm NULL
      foreach term [[$load getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set iterm $term
        }
      }
      if {$iterm eq "NULL"} {
        continue
      }
    }
    dict set drivers [[$iterm getInst] getName] 1
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set bigger [next_size [$block findInst $name]]
    if {$bigger ne ""} {
      replace_cell $name $bigger
      incr sized
    }
  }
  if {$slew_target ne ""} {
    puts "eco: slew pass $pass, $over pins over $slew_target ps, [dict size $drivers] drivers, $sized upsized, [sta::max_slew_violation_count] slew violations left"
  } else {
    puts "eco: slew pass $pass, [dict size $drivers] drivers, $sized upsized, [sta::max_slew_violation_count] slew violations left"
  }
  if {!$sized} {
    break
  }
}

if {![env_var_exists_and_non_empty ECO_SIZING_ONLY]} {
  # Repair the rest on global-route parasitics. On the extracted ones every
  # net that repair touched was timed without its wire (EST-0027), and a
  # top round that judged itself at +15.9 ps came back from routing at
  # -201.6 ps. The top skips this step.
  estimate_parasitics -global_routing
  repair_design_helper
  set_case_analysis 0 $scan_enable
  repair_timing_helper -setup
  unset_case_analysis $scan_enable
  repair_timing_helper -hold
  # Go back to the extracted wires for the steps below. A net that the
  # repair made has none, and is timed without its wire.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# The steps below make new nets, which have no global route, so they come
# after any timing on global-route parasitics (which stopped on RSZ-0074
# for the first hold buffer's net).

# Put a buffer in front of every endpoint that misses hold on the extracted
# wires, at every level, with scan_en free so that both modes count. The
# margin is small, since the extracted figure here equalled sign-off's on
# the fifth bank build (-6.8 ps at the fast corner both), and each buffer
# costs its endpoint about 20 ps of setup at the slow corner, which the
# guard of 25 ps keeps.
# The clock clones come first, so that hold is judged with their clock.
dict for {name slew} $clock_nets {
  clone_clock_driver $name eco_clock
}
set hold_buffers [buffer_hold_misses BUFx2_ASAP7_75t_R eco_hold $::env(ECO_HOLD_MARGIN) \
  $::env(SETUP_SLACK_MARGIN) 25 3 $flat_misses]
puts "eco: $hold_buffers hold buffers inserted on the extracted wires"

# Buffer the nets that still miss the slew limit. A net with many loads
# has them split among buffers. At the top the rest are long routed nets
# that cross a partition, which the router ran two to three times their
# placed length, so a larger driver is not enough: they get buffers at
# both ends and on the way. Every buffered net is routed again below, and
# its new route is judged by the next round.
# With ECO_KEEP_PLACED, where no driver is sized up, the nets over the
# slew target get the buffers.
if {$keep_placed} {
  set slow_nets [slew_nets $slew_target]
} else {
  set slow_nets [slew_nets]
}
set inserted 0
foreach net $slow_nets {
  if {[llength [get_pins -of_objects $net]] > 25} {
    incr inserted [split_loads $net eco_slew]
  } else {
    incr inserted [buffer_far_loads $net eco_slew]
  }
}
puts "eco: [llength $slow_nets] nets still over the slew limit, $inserted buffers inserted"

# Lock the cells that repair left alone, so that legalizing moves only the
# new and resized ones; with ECO_KEEP_PLACED, every cell that was there.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && ($keep_placed || [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName])} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed or moved, so that the
# router connects them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] \
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $moved
}
puts "eco: [dict size $changed] cells new, resized or moved, $touched nets routed again"

# Stop a round that changed nothing. Routing it again only repeats the
# router's passes (about ten minutes on a partition) on the same wires.
if {![dict size $changed] && !$renamed} {
  puts [format "eco: nothing left to repair (setup %.1f ps, hold %.1f ps), routed database kept" $setup $hold]
  exit
}

# route the touched nets
global_route -end_incremental

# With ECO_ROUTE_ALL = 1 the wires of every signal net are destroyed and
# the router routes the whole level from the guides of the global route
# above, as the flow's route stage did. On the seventh top build every
# round that kept the old wires (a sizing round of 4 cells, and a round of
# 52) stopped in the router's third pass with DRT-1231 on the same
# untouched scan flop input in the counter rows along the top edge, and
# the retry in that session left 306 and 339 violations that no later pass
# changed. A whole route of that level took 37 minutes at 11 threads.
if {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed routed nets destroyed, the level is routed again from its guides"
}

# The router can stop on a pin that the repair never touched, when a new
# or moved neighbour takes its last access point (DRT-1231). The wires of
# every net on that cell and on the cells beside it are then destroyed as
# well, and routing starts again.
proc clear_around {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map [list "\\" ""] $pin_name]]
  }
  if {$iterm eq "NULL"} {
    error "eco: blocked pin $pin_name not found"
  }
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu 1.0]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: $cleared nets around $pin_name routed again"
}

# The router's error carries only its code, so its output is kept to find
# the pin.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error "eco: detailed routing stopped: $message"
  }
  clear_around $pin_name
}

# count what the router left
if {[file exists $::env(REPORTS_DIR)/7_eco_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/7_eco_route_drc.rpt]
  set left [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "eco: detailed routing left $left violations"
} else {
  puts "eco: detailed routing wrote no violation report"
}

# fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before any extraction, which would drop the
# router's patches. The final report then runs again on it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: routed database written as the input of the final report"
