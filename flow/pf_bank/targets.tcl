# Metadata bank floorplan and scan targets

set targets [dict create \
  utilization 52.0 \
  utilization_tolerance 1.0 \
  macros 5 \
  macro_orients {R0 MY} \
  keepout {1.0 1.0} \
  pin_edges {* top} \
  pin_layers {M5} \
  pin_span {0.75 1.0} \
  chains 4 \
  chain_limit 1000 \
  slvt_share 25.0 \
  top_layer M6]
