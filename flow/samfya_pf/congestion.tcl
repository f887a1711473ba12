# Top global-route congestion

source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Route with the top's layers and adjustments, congestion allowed. On the
# first placements the router's default of fifty rounds of rip-up ran over
# an hour without clearing the overflow, and ten showed where it stays. A
# later stage routes with the fifty rounds of the flow's own route.
source $::env(FASTROUTE_TCL)
set rounds [expr {$stage eq "3_place" ? 10 : 50}]
global_route -allow_congestion -verbose -congestion_iterations $rounds \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt

# Write the congestion map at 0.15 um a pixel.
set picture $::env(WORK_HOME)/$::env(DESIGN_NAME)_congestion_$stage.png
save_image -resolution 0.15 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "congestion: $picture"

# Keep the route guides for a look at the demand by layer.
write_guides $::env(REPORTS_DIR)/congestion_$stage.guide
