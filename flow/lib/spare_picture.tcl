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

# With SPARE_ECO_REPORT (an ECO stage's reports/eco_release.txt), the cells
# that the functional change placed are drawn too, and the picture shows
# the area around them and the spare clusters nearest to them.
set eco_cells {}
set area {}
if {[info exists ::env(SPARE_ECO_REPORT)]} {
  set stream [open $::env(SPARE_ECO_REPORT)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^eco_release: (\S+) placed at} $line -> name]} {
      if {[$block findInst $name] eq "NULL"} {
        puts "spare_picture: $name of the ECO report is not in $::env(SPARE_DB)"
        exit 1
      }
      lappend eco_cells $name
    }
  }
  close $stream
  if {![llength $eco_cells]} {
    puts "spare_picture: no placed cell in $::env(SPARE_ECO_REPORT)"
    exit 1
  }
  # The window holds the cells within 60 um of their median place, with a
  # margin of 15 um; a cell further out is named.
  set units [expr {double([$block getDefUnits])}]
  set xs {}
  set ys {}
  foreach name $eco_cells {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex [lsort -real $xs] $middle]
  set median_y [lindex [lsort -real $ys] $middle]
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach name $eco_cells x $xs y $ys {
    if {abs($x - $median_x) > 60.0 || abs($y - $median_y) > 60.0} {
      puts "spare_picture: $name at ([format %.1f $x], [format %.1f $y]) um lies outside the window"
      continue
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set margin 15.0
  set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  puts "spare_picture: [llength $eco_cells] ECO cells, area $area um"
}

# Draw the picture in the layout viewer, which takes highlights and
# labels only while it is open.
proc draw_spares {} {
  global spares sum_x sum_y count block picture eco_cells area
  foreach name $spares {
    gui::highlight_inst $name 0
  }
  foreach name $eco_cells {
    gui::highlight_inst $name 1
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
  if {[llength $area]} {
    # about 2,000 pixels across the longer side
    lassign $area x0 y0 x1 y1
    set resolution [expr {max($x1 - $x0, $y1 - $y0) / 2000.0}]
    save_image -area $area -resolution $resolution $picture
  } else {
    save_image -resolution 0.1 $picture
  }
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
