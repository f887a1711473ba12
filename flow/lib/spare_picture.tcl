# Spare cell picture

read_db $::env(SPARE_DB)
set picture $::env(SPARE_PICTURE)
file delete $picture

# find the spares and each cluster's centre
set block [ord::get_db_block]
set spares {}
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    continue
  }
  lappend spares [$inst getName]
  set box [$inst getBBox]
  if {![info exists count($number)]} {
    set sum_x($number) 0.0
    set sum_y($number) 0.0
    set count($number) 0
  }
  set sum_x($number) [expr {$sum_x($number) + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y($number) [expr {$sum_y($number) + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count($number)
}
if {![llength $spares]} {
  puts "spare_picture: no spare cell in $::env(SPARE_DB)"
  exit 1
}
puts "spare_picture: [llength $spares] spare cells in [array size count] clusters"

# Draw the picture in the layout viewer, which takes highlights and
# labels only while it is open.
proc draw_spares {} {
  global spares sum_x sum_y count block picture
  foreach name $spares {
    gui::highlight_inst $name 0
  }
  set units [expr {double([$block getDefUnits])}]
  foreach number [lsort [array names count]] {
    set x [expr {$sum_x($number) / $count($number) / $units}]
    set y [expr {$sum_y($number) / $count($number) / $units}]
    gui::add_label [expr {$x - 2.0}] [expr {$y + 1.5}] "spare $number" "bottom left" white 16
  }

  # Hide the wires and fillers, which would cover the cells.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -resolution 0.1 $picture
  gui::hide
}
gui::show draw_spares false

# The viewer only warns when it cannot write the file.
if {![file exists $picture] || [file size $picture] == 0} {
  puts "spare_picture: $picture not written"
  exit 1
}
puts "spare_picture: $picture"
exit
