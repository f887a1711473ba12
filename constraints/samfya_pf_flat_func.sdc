# Samfya-PF flat timing, functional mode

set clock_period 1111
set scan_enable 0
source [file join [file dirname [info script]] flat_reference.tcl]
set flat_partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_builder}
source [file join [file dirname [info script]] samfya_pf.sdc]
