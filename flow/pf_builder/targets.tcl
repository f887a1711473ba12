# Epoch builder floorplan and scan targets

set targets [dict create \
  utilization 54.0 \
  utilization_tolerance 1.0 \
  macros 6 \
  macro_orients {R0 MY} \
  keepout {1.0 1.0} \
  pin_edges {lkp_* bottom wr_* bottom upd_* bottom rsp_* bottom * top} \
  chains 5 \
  chain_limit 1000 \
  slvt_share 25.0 \
  top_layer M6]
