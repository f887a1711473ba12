# Top floorplan and scan targets

set targets [dict create \
  macros 5 \
  macro_orients {R0 MX R180 MY} \
  keepout {0.5 0.25} \
  channel_max 12.0 \
  pin_edges {* top} \
  pin_order {evt_valid evt_ready evt_data* burst_valid burst_ready burst_data* clk rst_n reg_* scan_*} \
  chains 3 \
  chain_limit 1000 \
  slvt_share 25.0 \
  top_layer M7]
