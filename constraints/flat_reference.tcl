# Port budget reference for flat timing

# Return '-clock CLOCK -reference_pin PIN' for the top register whose clock
# arrival, midway between early and late, lies nearest the mean over the
# top's own registers. Registers inside the partitions, clock gates and
# SRAMs are left out, as in the top's sign-off, which sees the partitions
# as views.
proc top_register_reference {clock partitions} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} continue
    lappend arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "top_register_reference: no top register reached by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  foreach {pin time} $arrivals {
    if {$nearest eq "" || abs($time - $mean) < $offset} {
      set nearest $pin
      set offset [expr {abs($time - $mean)}]
    }
  }
  set ::top_reference [list $mean [get_full_name $nearest] [dict size $arrivals]]
  return [list -clock $clock -reference_pin $nearest]
}
