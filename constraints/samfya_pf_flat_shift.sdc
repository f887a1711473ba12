# Samfya-PF flat timing, scan shift mode

set clock_period 10000
source [file join [file dirname [info script]] flat_reference.tcl]
set flat_partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_builder}
source [file join [file dirname [info script]] samfya_pf.sdc]

# scan enable
# Hold scan_en at 1 on the scan flops' SE pins instead of on the port.
# OpenSTA drops the rising CLK to GCLK arc of an ICG whose SE is a constant
# 1, which would leave every gated register of every level without a clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# scan_en is held for the whole shift, so its paths to the clock gates are
# not timed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_false_path -from [get_ports scan_en] -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
