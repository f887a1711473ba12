# Spare cells

namespace eval spares {
  # cluster mix as kind, master and count
  variable kit {
    dff   SDFHx1_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    inv   INVx2_ASAP7_75t_R    2
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    ao22  AO22x1_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R    1
  }
  variable tie_low TIELOx1_ASAP7_75t_R
  variable tie_high TIEHIx1_ASAP7_75t_R

  # The mix has 33 inputs, so it takes three low ties where two would
  # carry 17 pins each.
  variable tie_loads 12

  # half width of the square that must hold one cluster (um)
  variable window 3.0

  # A point in a soft blockage counts its cells at half weight, so the
  # cover enters a soft blockage only where that saves clusters.
  variable soft_weight 0.5

  # Rows and their occupants, indexed by row level. The index is built
  # again for every call from outside, since the caller may have changed
  # the block, and kept only across the cells of one cluster.
  variable current 0
  variable base 0
  variable pitch 0
  variable levels 0
  variable segments
  variable hard
  variable soft
  variable fill
  variable soft_boxes {}
}

proc spares::is_fill {master_name} {
  return [regexp {^(FILLER(xp5)?|DECAPx[0-9]+)_} $master_name]
}

proc spares::is_spare {inst_name} {
  return [regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $inst_name]
}

proc spares::unplaced {inst} {
  return [expr {[$inst getPlacementStatus] in {NONE UNPLACED}}]
}

# Add the span of a box to every level that it overlaps.
proc spares::mark {table x0 y0 x1 y1 {name ""}} {
  variable base
  variable pitch
  variable levels
  upvar 1 $table rows
  set low [expr {max(0, ($y0 - $base) / $pitch)}]
  set high [expr {min($levels - 1, ($y1 - $base + $pitch - 1) / $pitch - 1)}]
  for {set level $low} {$level <= $high} {incr level} {
    if {$name eq ""} {
      lappend rows($level) [list $x0 $x1]
    } else {
      lappend rows($level) [list $x0 $x1 $name]
    }
  }
}

# Build the row index of the loaded block.
proc spares::load {} {
  variable base
  variable pitch
  variable levels
  variable segments
  variable hard
  variable soft
  variable fill
  variable soft_boxes

  set block [ord::get_db_block]
  array unset segments
  array unset hard
  array unset soft
  array unset fill
  set soft_boxes {}

  # rows, on one grid of row levels
  set rows [$block getRows]
  if {![llength $rows]} {
    error "spares: the block has no rows"
  }
  set pitch [[[lindex $rows 0] getSite] getHeight]
  set base [[[lindex $rows 0] getBBox] yMin]
  set top $base
  foreach row $rows {
    set box [$row getBBox]
    set base [expr {min($base, [$box yMin])}]
    set top [expr {max($top, [$box yMin])}]
  }
  set levels [expr {($top - $base) / $pitch + 1}]
  foreach row $rows {
    set box [$row getBBox]
    set site [$row getSite]
    if {([$box yMin] - $base) % $pitch || [$site getHeight] != $pitch} {
      error "spares: row [$row getName] is off the common row grid"
    }
    set level [expr {([$box yMin] - $base) / $pitch}]
    lappend segments($level) [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient] \
      [$site getName] [lindex [$row getOrigin] 0]]
  }

  # placed cells, macros and their halos
  foreach inst [$block getInsts] {
    if {[unplaced $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[is_fill [[$inst getMaster] getName]]} {
      mark fill $x0 $y0 $x1 $y1 [$inst getName]
    } else {
      mark hard $x0 $y0 $x1 $y1
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      mark hard [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]
    }
  }

  # Soft and partial blockages bind the initial placement only, so they
  # are kept apart and a caller may place into them on purpose.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      mark soft {*}$corners
      lappend soft_boxes $corners
    } else {
      mark hard {*}$corners
    }
  }

  # The detailed placer keeps every cell that is not a member out of a
  # region, whatever its type.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      mark hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Return the free stretches {x0 x1} of one row segment.
proc spares::free_stretches {level segment use_soft} {
  variable hard
  variable soft
  lassign $segment start end
  set taken {}
  if {[info exists hard($level)]} {
    set taken $hard($level)
  }
  if {!$use_soft && [info exists soft($level)]} {
    lappend taken {*}$soft($level)
  }
  set stretches {}
  set x $start
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x1 <= $x} {
      continue
    }
    if {$x0 >= $end} {
      break
    }
    if {$x0 > $x} {
      lappend stretches [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $end} {
    lappend stretches [list $x $end]
  }
  return $stretches
}

proc spares::in_soft {x y} {
  variable soft_boxes
  foreach box $soft_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Place an unplaced instance at the nearest row site, within the rows, whose
# span holds only fillers, decaps or nothing. The fillers and decaps under
# it are removed and their names returned. Hard blockages, macro halos and
# regions are always kept clear. Soft and partial blockages are kept clear
# unless use_soft is 1. (x_um, y_um) is the wanted lower left corner.
proc free_space_place {inst x_um y_um {use_soft 0}} {
  set block [ord::get_db_block]
  if {![regexp {_p_odb__dbInst$} $inst]} {
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
      error "free_space_place: no instance $inst"
    }
    set inst $found
  }
  if {![spares::unplaced $inst]} {
    error "free_space_place: [$inst getName] is already placed"
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set site_name [[$master getSite] getName]
  if {!$spares::current} {
    spares::load
  }
  if {[$master getHeight] != $spares::pitch} {
    error "free_space_place: [$master getName] is not a single row high"
  }

  # search the levels outward from the target
  set target_x [ord::microns_to_dbu $x_um]
  set target_y [ord::microns_to_dbu $y_um]
  set start [expr {round(double($target_y - $spares::base) / $spares::pitch)}]
  set start [expr {min($spares::levels - 1, max(0, $start))}]
  set best ""
  set best_distance Inf
  for {set step 0} {$step < $spares::levels} {incr step} {
    set near Inf
    foreach level [lsort -unique [list [expr {$start - $step}] [expr {$start + $step}]]] {
      if {$level < 0 || $level >= $spares::levels} {
        continue
      }
      set y [expr {$spares::base + $level * $spares::pitch}]
      set rise [expr {abs($y - $target_y)}]
      set near [expr {min($near, $rise)}]
      if {$rise >= $best_distance || ![info exists spares::segments($level)]} {
        continue
      }
      foreach segment $spares::segments($level) {
        lassign $segment -> -> site_width orient segment_site origin
        if {$segment_site ne $site_name} {
          continue
        }
        foreach stretch [spares::free_stretches $level $segment $use_soft] {
          lassign $stretch x0 x1
          set first [expr {int(ceil(double($x0 - $origin) / $site_width))}]
          set last [expr {int(floor(double($x1 - $width - $origin) / $site_width))}]
          if {$first > $last} {
            continue
          }
          set index [expr {round(double($target_x - $origin) / $site_width)}]
          set index [expr {min($last, max($first, $index))}]
          set x [expr {$origin + $index * $site_width}]
          set distance [expr {hypot($x - $target_x, $rise)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $level $x $y $orient]
          }
        }
      }
    }
    if {$near >= $best_distance || ($start - $step < 0 && $start + $step >= $spares::levels)} {
      break
    }
  }
  if {$best eq ""} {
    error "free_space_place: no free site for [$inst getName]"
  }

  # remove the fillers and decaps under the span
  lassign $best level x y orient
  set removed {}
  set kept {}
  if {[info exists spares::fill($level)]} {
    foreach piece $spares::fill($level) {
      lassign $piece x0 x1 name
      if {$x0 < $x + $width && $x1 > $x} {
        odb::dbInst_destroy [$block findInst $name]
        lappend removed $name
      } else {
        lappend kept $piece
      }
    }
    set spares::fill($level) $kept
  }

  # place the instance
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares::hard($level) [list $x [expr {$x + $width}]]
  return $removed
}

# Return the widths of one cluster's cells, widest first.
proc spares::cluster_widths {} {
  variable kit
  variable tie_low
  variable tie_high
  set db [ord::get_db]
  set widths {}
  foreach {kind name count} $kit {
    for {set n 0} {$n < $count} {incr n} {
      lappend widths [[$db findMaster $name] getWidth]
    }
  }
  for {set n 0} {$n < [tie_count]} {incr n} {
    lappend widths [[$db findMaster $tie_low] getWidth]
  }
  lappend widths [[$db findMaster $tie_high] getWidth]
  return [lsort -integer -decreasing $widths]
}

# Return the number of input pins in the mix.
proc spares::input_count {} {
  variable kit
  set db [ord::get_db]
  set inputs 0
  foreach {kind name count} $kit {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: master $name not in the database"
    }
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
        incr inputs $count
      }
    }
  }
  return $inputs
}

proc spares::tie_count {} {
  variable tie_loads
  set inputs [input_count]
  return [expr {($inputs + $tie_loads - 1) / $tie_loads}]
}

# Return 1 when the free stretches near (x, y) hold one cluster, packed
# widest first into the first stretch with room.
proc spares::holds_cluster {x y widths free_table} {
  variable base
  variable pitch
  variable levels
  variable window
  upvar 1 $free_table free
  set half [ord::microns_to_dbu $window]
  set low [expr {max(0, int(ceil(double($y - $half - $base) / $pitch)))}]
  set high [expr {min($levels - 1, ($y + $half - $base) / $pitch - 1)}]
  set room {}
  for {set level $low} {$level <= $high} {incr level} {
    if {![info exists free($level)]} {
      continue
    }
    foreach stretch $free($level) {
      lassign $stretch x0 x1 site_width
      set x0 [expr {max($x0, $x - $half)}]
      set x1 [expr {min($x1, $x + $half)}]
      set length [expr {($x1 - $x0) / $site_width * $site_width}]
      if {$length > 0} {
        lappend room $length
      }
    }
  }
  foreach width $widths {
    set placed 0
    for {set n 0} {$n < [llength $room]} {incr n} {
      if {[lindex $room $n] >= $width} {
        lset room $n [expr {[lindex $room $n] - $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return 0
    }
  }
  return 1
}

# Return the index of the best point: the most gain, with the gain of a
# point in a soft blockage counted at a weight of soft_weight.
proc spares::best_point {points gain_table kind_table} {
  variable soft_weight
  upvar 1 $gain_table gain $kind_table kind
  set best ""
  set best_score 0
  foreach point $points {
    if {![info exists gain($point)] || $gain($point) <= 0} {
      continue
    }
    set score [expr {$kind($point) ? $soft_weight * $gain($point) : double($gain($point))}]
    if {$score > $best_score} {
      set best $point
      set best_score $score
    }
  }
  return $best
}

# Choose centres so that every standard cell lies within radius_um of one,
# by a greedy cover over grid points with room for a cluster.
proc plan_spare_clusters {radius_um} {
  set started [clock milliseconds]
  set block [ord::get_db_block]
  spares::load
  set widths [spares::cluster_widths]

  # standard cells to cover
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [spares::is_spare [$inst getName]] || [spares::unplaced $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $cells]} {
    error "plan_spare_clusters: no standard cell to cover"
  }

  # free stretches with and without the soft blockages
  for {set level 0} {$level < $spares::levels} {incr level} {
    if {![info exists spares::segments($level)]} {
      continue
    }
    foreach segment $spares::segments($level) {
      set site_width [lindex $segment 2]
      foreach use_soft {0 1} table {free_hard free_soft} {
        foreach stretch [spares::free_stretches $level $segment $use_soft] {
          lappend ${table}($level) [list {*}$stretch $site_width]
        }
      }
    }
  }

  # candidate points every 8 rows, with room for a cluster
  set step [expr {8 * $spares::pitch}]
  set core [$block getCoreArea]
  set origin_x [expr {[$core xMin] + $step / 2}]
  set origin_y [expr {[$core yMin] + $step / 2}]
  set columns [expr {([$core xMax] - $origin_x) / $step + 1}]
  set lines [expr {([$core yMax] - $origin_y) / $step + 1}]
  array set kind {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$origin_x + $i * $step}]
      set y [expr {$origin_y + $j * $step}]
      if {![spares::in_soft $x $y]} {
        if {[spares::holds_cluster $x $y $widths free_hard]} {
          set kind($i,$j) 0
        }
      } elseif {[spares::holds_cluster $x $y $widths free_soft]} {
        set kind($i,$j) 1
      }
    }
  }
  set points [lsort -dictionary [array names kind]]

  # Cells fall into square bins centred on the candidate points. A point
  # covers a bin when it lies within the radius less the bin's half
  # diagonal, so that it covers every cell in the bin. Every bin with a
  # cell counts the same, so the cover follows the area, not the density.
  set radius [ord::microns_to_dbu $radius_um]
  set reach [expr {(double($radius) - $step / sqrt(2.0)) / $step}]
  set span [expr {int(floor($reach))}]
  set offsets {}
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      if {$di * $di + $dj * $dj <= $reach * $reach} {
        lappend offsets $di $dj
      }
    }
  }
  array set occupied {}
  foreach cell $cells {
    lassign $cell x y
    set i [expr {min($columns - 1, max(0, round(double($x - $origin_x) / $step)))}]
    set j [expr {min($lines - 1, max(0, round(double($y - $origin_y) / $step)))}]
    set occupied($i,$j) 1
  }
  puts "spares: [llength $cells] cells in [array size occupied] bins,\
    [llength $points] candidate points, radius $radius_um um"

  # greedy cover of the bins
  array set gain {}
  foreach bin [array names occupied] {
    lassign [split $bin ,] i j
    foreach {di dj} $offsets {
      set point [expr {$i + $di}],[expr {$j + $dj}]
      if {[info exists kind($point)]} {
        incr gain($point)
      }
    }
  }
  set centres {}
  while {[set best [spares::best_point $points gain kind]] ne ""} {
    lassign [split $best ,] i j
    lappend centres [list [expr {$origin_x + $i * $step}] [expr {$origin_y + $j * $step}] $kind($best)]
    foreach {di dj} $offsets {
      set bin [expr {$i + $di}],[expr {$j + $dj}]
      if {![info exists occupied($bin)] || $occupied($bin) == 0} {
        continue
      }
      set occupied($bin) 0
      lassign [split $bin ,] bi bj
      foreach {ei ej} $offsets {
        set point [expr {$bi + $ei}],[expr {$bj + $ej}]
        if {[info exists gain($point)]} {
          incr gain($point) -1
        }
      }
    }
  }

  # cover the cells that the bins left, exact to the radius
  set left {}
  foreach cell $cells {
    if {[spares::nearest $cell $centres] > $radius} {
      lappend left $cell
    }
  }
  array unset gain
  while {[llength $left]} {
    foreach point $points {
      lassign [split $point ,] i j
      set x [expr {$origin_x + $i * $step}]
      set y [expr {$origin_y + $j * $step}]
      set gain($point) 0
      foreach cell $left {
        if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $radius} {
          incr gain($point)
        }
      }
    }
    set best [spares::best_point $points gain kind]
    if {$best eq ""} {
      break
    }
    lassign [split $best ,] i j
    set centre [list [expr {$origin_x + $i * $step}] [expr {$origin_y + $j * $step}] $kind($best)]
    lappend centres $centre
    set remaining {}
    foreach cell $left {
      if {[spares::nearest $cell [list $centre]] > $radius} {
        lappend remaining $cell
      }
    }
    set left $remaining
  }

  # drop centres whose cells all lie within the radius of another, last
  # chosen first
  set counts {}
  foreach cell $cells {
    set count 0
    foreach centre $centres {
      if {[spares::nearest $cell [list $centre]] <= $radius} {
        incr count
      }
    }
    lappend counts $count
  }
  for {set n [expr {[llength $centres] - 1}]} {$n >= 0} {incr n -1} {
    set centre [lindex $centres $n]
    set needed 0
    foreach cell $cells count $counts {
      if {$count == 1 && [spares::nearest $cell [list $centre]] <= $radius} {
        set needed 1
        break
      }
    }
    if {$needed} {
      continue
    }
    set centres [lreplace $centres $n $n]
    set lowered {}
    foreach cell $cells count $counts {
      if {[spares::nearest $cell [list $centre]] <= $radius} {
        incr count -1
      }
      lappend lowered $count
    }
    set counts $lowered
  }

  # worst cell
  set worst 0.0
  foreach cell $cells {
    set worst [expr {max($worst, [spares::nearest $cell $centres])}]
  }

  # centres in um, south to north, then west to east
  set result {}
  set soft_centres 0
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre x y in_soft
    lappend result [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr soft_centres $in_soft
  }
  puts [format "spares: %d centres (%d in soft blockages), worst cell %.2f um from its centre, %.1f s" \
    [llength $result] $soft_centres [ord::dbu_to_microns [expr {round($worst)}]] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {[llength $left]} {
    puts "spares: warning, [llength $left] cells have no candidate point within $radius_um um"
  }
  return $result
}

proc spares::nearest {cell centres} {
  lassign $cell x y
  set nearest Inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  return $nearest
}

# Create one cluster of spare cells near (x_um, y_um), tie every input low
# and leave every output open. Returns the names of the added cells and
# those of the removed fillers and decaps.
proc place_spare_cluster {index x_um y_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set number [format %02d $index]

  # create the cells
  set cells {}
  foreach {kind name count} $spares::kit {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells spare_${number}_${kind}_$n $name
    }
  }
  set ties [spares::tie_count]
  for {set n 0} {$n < $ties} {incr n} {
    lappend cells spare_${number}_tielo_$n $spares::tie_low
  }
  lappend cells spare_${number}_tiehi_0 $spares::tie_high
  foreach {inst_name master_name} $cells {
    if {[$block findInst $inst_name] ne "NULL"} {
      error "place_spare_cluster: $inst_name already exists"
    }
    if {[$db findMaster $master_name] eq "NULL"} {
      error "place_spare_cluster: master $master_name not in the database"
    }
  }
  set added {}
  foreach {inst_name master_name} $cells {
    odb::dbInst_create $block [$db findMaster $master_name] $inst_name
    lappend added $inst_name
  }

  # Place each cell centred on the point. A cluster whose point lies in a
  # soft blockage was planned for cells that nothing outside it reaches,
  # so it may use the blockage.
  spares::load
  set spares::current 1
  set use_soft [spares::in_soft [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um]]
  set removed {}
  foreach inst_name $added {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    set corner_x [expr {$x_um - [ord::dbu_to_microns [$master getWidth]] / 2.0}]
    set corner_y [expr {$y_um - [ord::dbu_to_microns [$master getHeight]] / 2.0}]
    if {[catch {free_space_place $inst $corner_x $corner_y $use_soft} names]} {
      set spares::current 0
      foreach name $added {
        odb::dbInst_destroy [$block findInst $name]
      }
      error "place_spare_cluster: cluster $number not placed ($names),\
        its cells removed and [llength $removed] fillers and decaps left out"
    }
    lappend removed {*}$names
  }
  set spares::current 0

  # tie the inputs low, at most tie_loads pins a tie
  set inputs {}
  foreach inst_name $added {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  set share [expr {([llength $inputs] + $ties - 1) / $ties}]
  for {set n 0} {$n < $ties} {incr n} {
    set net_name spare_${number}_low_$n
    if {[$block findNet $net_name] ne "NULL"} {
      error "place_spare_cluster: net $net_name already exists"
    }
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst spare_${number}_tielo_$n] findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$n * $share}] [expr {($n + 1) * $share - 1}]] {
      $iterm connect $net
    }
  }

  # connect the supplies by the stored rules
  global_connect
  foreach inst_name $added {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "place_spare_cluster: supply pin $inst_name/[[$iterm getMTerm] getName] left unconnected"
      }
    }
  }

  # report the spread of the cluster
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst_name $added {
    set box [[$block findInst $inst_name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set box_width [ord::dbu_to_microns [expr {$x1 - $x0}]]
  set box_height [ord::dbu_to_microns [expr {$y1 - $y0}]]
  puts [format "spares: cluster %s at (%.2f, %.2f) um, %d cells in %.2f x %.2f um, %d fillers and decaps removed%s" \
    $number $x_um $y_um [llength $added] $box_width $box_height [llength $removed] \
    [expr {$use_soft ? ", in a soft blockage" : ""}]]
  if {$box_width > 10.0 || $box_height > 10.0} {
    puts "spares: warning, cluster $number spreads over more than 10 um"
  }
  return [list $added $removed]
}
