# Top routing trial

# Routes the placed top with an ideal clock, before the clock tree, to see
# whether the crossbar routes at all. The result is a trial and no stage of
# the flow: the clock tree, timing repair and the partitions' routed views
# come after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# route globally until the overflow is gone, then in detail
global_route -guide_file $::env(REPORTS_DIR)/trial.guide -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/trial_drc.rpt -verbose 1 -droute_end_iter 30
write_db $::env(REPORTS_DIR)/trial_route.odb

# write the routed top at 0.15 um a pixel, without the supply straps
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/samfya_pf_route_trial.png
puts "trial: routed"
