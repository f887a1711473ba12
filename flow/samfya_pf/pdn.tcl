# Top power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh ends on M9, whose straps are the supply pins that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# row rails and straps for the top's own cells, as in the partitions
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the partitions too, where the top owns only M7, and
# reach their M6 supply pins. VDD and VSS stand half a pitch apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# power-only mesh on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Vias between M6 and M7 straps need a wider cut pitch than pdngen's
# default to meet V6 spacing, and M8 to M9 likewise for V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps, reached by the M7 straps
# that cross them. The halo above and below is half the rows' 0.54 um. At
# 0.54 the outer rail of the last row beside a partition lay on the halo's
# edge, got no via to M5 over 205 um, and dropped 286 mV at sign-off.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pf_bank pf_builder} \
  -halo {1.08 0.27 1.08 0.27} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
