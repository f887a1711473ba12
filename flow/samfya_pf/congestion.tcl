# Top global-route congestion

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Route with the top's layers and adjustments, congestion allowed. The
# router's default of fifty rounds of rip-up ran over an hour here without
# clearing the overflow, and ten show where it stays.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Write the congestion map over the placed top at 0.15 um a pixel.
set picture $::env(WORK_HOME)/$::env(DESIGN_NAME)_congestion.png
save_image -resolution 0.15 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "congestion: $picture"

# Keep the route guides for a look at the demand by layer.
write_guides $::env(REPORTS_DIR)/congestion.guide
