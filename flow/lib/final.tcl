# Final report by corner

source $::env(FLOW_LIB)/slack.tcl

# The stock report reads the extracted parasitics once for all corners.
# Read them again for each corner, as sign-off does, so that fast-corner
# hold is not read off the slow corner's annotation.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_corners 6_final
