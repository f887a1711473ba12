# Top final report

source $::env(FLOW_LIB)/final.tcl

# clock balance on the extracted wires
source $::env(LEVEL_DIR)/clock_balance.tcl
report_clock_balance 6_final
