# Logic after each SRAM read

set design $::env(DESIGN_NAME)
set limit 650.0
set failures {}

proc say {line} {
  puts "sram_read: $line"
}

proc fail {reason} {
  lappend ::failures $reason
  say "failed: $reason"
}

# read the slow corner with the routed parasitics
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
say "$design: $::env(RESULTS_DIR)/6_final.odb with 6_final.spef at the slow corner"

# The functional constraints are those of sign-off, without the flow's own
# limit on these paths, so the paths are timed as they are.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# group the macros by array type
set kinds [dict create]
foreach kind $::env(MACROS) {
  dict set kinds $kind {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [dict exists $kinds $master]} {
    dict lappend kinds $master [string map {\\ {}} [$inst getName]]
  }
}

# Each path's start is the SRAM output pin that it leaves, so the logic and
# wire after the read is the arrival at the capture less the arrival there.
set detail $::env(SRAM_READ_DIR)/${design}_paths.rpt
file delete $detail
say [format "%-36s %-20s %8s %8s %8s  %s" macro type read after slack capture]
dict for {kind names} $kinds {
  if {![llength $names]} {
    fail "$kind: no instance in $design"
    continue
  }
  set worst ""
  foreach name $names {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set longest ""
    set ports 0
    foreach path_end $ends {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        incr ports
        continue
      }
      set start [[$path_end path] start_path]
      set read [sta::time_sta_ui [$start arrival]]
      set after [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $read}]
      if {$longest eq "" || $after > [lindex $longest 1]} {
        set longest [list $read $after [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] [get_full_name [$start pin]]]
      }
    }
    if {$ports} {
      say "  $name: $ports paths end at ports, not counted"
    }
    if {$longest eq ""} {
      say [format "%-36s %-20s  no path to a capture" $name $kind]
      continue
    }
    lassign $longest read after slack capture source
    say [format "%-36s %-20s %8.1f %8.1f %8.1f  %s" $name $kind $read $after $slack $capture]
    report_checks -from $source -to $capture -path_delay max -format full -fields {fanout capacitance slew} -digits 1 >> $detail
    if {$worst eq "" || $after > [lindex $worst 0]} {
      set worst [list $after $name $capture]
    }
  }
  if {$worst eq ""} {
    fail "$kind: no path from a read to a capture"
    continue
  }
  lassign $worst after name capture
  if {$after > $limit} {
    fail [format "%s: %.1f ps after the read of %s to %s, over %.0f ps" $kind $after $name $capture $limit]
  } else {
    say [format "%s: worst %.1f ps after the read (%s to %s), within %.0f ps" $kind $after $name $capture $limit]
  }
}

# verdict
if {[llength $failures]} {
  say "FAIL $design: [join $failures {; }]"
} else {
  say "PASS $design"
}
