# Epoch builder global-route layers

source $::env(PLATFORM_DIR)/fastroute.tcl

# The clock branches that cross the register-file rows need M6, the only
# horizontal layer over the arrays. With the platform's 25% reserve there,
# the router sent some of them round the rows, and the context and filter
# flops at their ends came out up to 40 ps later than the tree was built
# for. M6 therefore keeps its full capacity, as in the bank.
set_global_routing_layer_adjustment M6 0
