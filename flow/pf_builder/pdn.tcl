# Builder power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends on M6, whose straps are the partition's supply pins. The top
# reaches them with M7 straps, since over a partition the top owns only M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# row rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rows beside the register files stop 3 um short of them. With the
# bank's 5.4 um pitch a rail end there can hang 5 um from the nearest strap,
# under the arrays' clock buffers, and the drop of those buffers broke the
# builder's share. An M5 pair every 1.728 um (36 tracks) keeps every rail
# end within that distance of a strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.3

# The M6 straps are the pins that the top's M7 straps land on, so they keep
# the bank's pattern.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each context array draws about 6 mW through its M4 supply bars, which the
# core straps reach only where one or two pairs happen to cross it. A grid
# of its own puts an M5 pair over it every 1.152 um, taken up to M6.
define_pdn_grid -name contexts -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid contexts -layer M5 -width 0.12 -spacing 0.072 -pitch 1.152 -offset 0.3
add_pdn_connect -grid contexts -layers {M4 M5}
add_pdn_connect -grid contexts -layers {M5 M6}

# The filter array stays under the core straps. A grid of its own would cut
# them over it, and the rows above it, which no M6 strap crosses, would lose
# their feed.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
