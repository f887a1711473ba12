# Epoch builder pins

source $::env(FLOW_LIB)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set ::builder_width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$::builder_width / 2}]

# The builder is placed unmirrored at x 97.632 in the top, whose M5 straps
# run in the pin strip above it and the upper channel below it. Pins stand
# one M5 track apart and keep off the tracks under those straps, so every
# stretch is made an eighth longer than its pins need.
set ::builder_origin {97.632 0}

# Place the groups from x on, one after the other. The flow sources this
# file inside a procedure, hence the global names above.
proc groups_from {edge from groups} {
  set to [expr {$from + 1.14 * [pin_span $edge $groups]}]
  set stretches [strap_stretches $from $to $::builder_width $::builder_origin]
  exclude_stretches $edge $stretches
  pin_groups_on_tracks $edge $from $to $groups $stretches
  return $to
}

# Events and configuration enter on the north edge, west part, above the
# context arrays that they address. Clock, reset and scan follow.
set to [groups_from top 10.0 {{evt_*} {cfg_*}}]
groups_from top [expr {$to + 4.0}] {{clk rst_n scan_*}}

# Bursts leave from the north edge centre, under the burst pins of the top,
# and the counter pulses east of them, towards the register port.
set bursts {{bst_*}}
set half [expr {0.57 * [pin_span top $bursts]}]
set to [groups_from top [expr {$middle - $half}] $bursts]
groups_from top [expr {$to + 4.0}] {{ev_*}}

# The responses enter on the south edge centre, straight above the top's
# column, through which they rise from the response stations. The requests
# leave on either side of them, towards the two request stations in the
# upper channel, so that no bundle runs along the upper channel past the
# column twice. The record write slots are split between the two sides.
set low_slots {}
set high_slots {}
for {set slot 0} {$slot < 252} {incr slot} {
  if {$slot < 126} {
    lappend low_slots "wr_slots\\\[$slot\\\]"
  } else {
    lappend high_slots "wr_slots\\\[$slot\\\]"
  }
}
set responses {{rsp_*}}
set half [expr {0.57 * [pin_span bottom $responses]}]
set response_west [expr {$middle - $half}]
set response_east [groups_from bottom $response_west $responses]

set west_groups [list {lkp_*} {upd_*} {wr_valid wr_bank* wr_index* wr_tag*} $low_slots]
groups_from bottom [expr {$response_west - 1.14 * [pin_span bottom $west_groups]}] $west_groups
groups_from bottom $response_east [list $high_slots]
