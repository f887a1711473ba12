# Metadata bank pins

source $::env(FLOW_LIB)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 2.16}]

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
set west [expr {$east - [pin_span top $groups]}]
pin_groups top $west $east [lreverse $groups]
