# Routed picture of a level, from its final database

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the routed level at 0.5 um a pixel, without the supply straps,
# so that the signal routing shows.
set picture $::env(WORK_HOME)/$::env(DESIGN_NAME)_routed.png
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "picture: $picture"
