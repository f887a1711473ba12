# Metadata bank global-route layers

source $::env(PLATFORM_DIR)/fastroute.tcl

# M6 is the only horizontal layer over the SRAM row, and the record buses
# take most of it there. With the platform's 25% reserve on M6 the router
# took the clock branches that cross an SRAM around the top of the row, at
# more than twice the length the tree builder had balanced them for, and
# the clock spread doubled. M6 therefore keeps its full capacity.
set_global_routing_layer_adjustment M6 0
