# Metadata bank pins

source $::env(FLOW_LIB)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set east [expr {$width - 2.16}]

# Every signal pin is on the north edge, packed against the east end, on M5
# alone. Once the four copies are placed, the pins of all four line the
# middle channel beside the column, and the two copies of a pair have each
# pin at the same x. A single vertical layer keeps the mirrored copies on
# the top's tracks, which M4 and M6 together could not. From the east end:
# the lookup, tag updates, the response, clock, reset, scan and counters,
# and the record writes nearest the record arrays.
set groups {
  {lkp_*}
  {upd_*}
  {rsp_*}
  {clk rst_n scan_* cfg_* ev_*}
  {wr_*}
}

# About an eighth of the tracks lie under the top's M5 straps in one of the
# two mirror images (west copies at x 2.16, east copies mirrored at
# 202.824), so the stretch is made that much longer.
set span [expr {[pin_span top $groups] * 1.14}]
set west [expr {$east - $span}]
set stretches [strap_stretches $west $east $width {2.16 0 202.824 1}]
exclude_stretches top $stretches
pin_groups_on_tracks top $west $east [lreverse $groups] $stretches
