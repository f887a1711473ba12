# Spare cell reach check

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "spare_reach: fault, $text"
}

proc finish {} {
  if {[llength $::faults]} {
    set more [expr {[llength $::faults] - 1}]
    set reason [lindex $::faults 0]
    if {$more} {
      append reason " (and $more more)"
    }
    puts "spare_reach: FAIL $reason"
    exit 1
  }
  puts "spare_reach: PASS"
  exit 0
}

# Every cluster holds this mix, and its tie cells carry at most
# tie_loads inputs each.
set mix {
  dff   SDFHx1_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  inv   INVx2_ASAP7_75t_R    2
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
  tiehi TIEHIx1_ASAP7_75t_R  1
}
foreach {kind master wanted} $mix {
  set mix_master($kind) $master
}
set tie_low TIELOx1_ASAP7_75t_R
set tie_loads 12
set spread_limit 10.0

# read the inputs
set limit 50
if {[info exists ::env(SPARE_LIMIT_UM)] && $::env(SPARE_LIMIT_UM) ne ""} {
  set limit $::env(SPARE_LIMIT_UM)
}
if {![string is double -strict $limit] || $limit <= 0} {
  puts "spare_reach: FAIL limit '$limit' is not a positive number"
  exit 1
}
if {![info exists ::env(SPARE_DB)] || $::env(SPARE_DB) eq ""} {
  puts "spare_reach: FAIL SPARE_DB not set"
  exit 1
}
set database $::env(SPARE_DB)
if {![file isfile $database]} {
  puts "spare_reach: FAIL database $database missing"
  exit 1
}
puts "spare_reach: reading $database, limit $limit um"
if {[catch {read_db $database} message]} {
  puts "spare_reach: FAIL database $database not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spare_reach: FAIL database $database holds no block"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_terms {inst io_type} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getIoType] eq $io_type && [$term getSigType] ni {POWER GROUND}} {
      lappend terms $iterm
    }
  }
  return $terms
}

# A stop inside the check fails it, like any fault.
if {[catch {
  # group the spares by cluster, and gather the standard cells
  array set members {}
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} $name -> number]} {
      lappend members($number) $inst
    } elseif {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend cells $inst
    }
  }
  set numbers [lsort -dictionary [array names members]]
  puts "spare_reach: [llength $numbers] clusters, [llength $cells] standard cells"
  if {![llength $numbers]} {
    fault "no spare cell in the level"
    finish
  }

  # judge each cluster
  set centres {}
  foreach number $numbers {
    array unset count
    set inputs 0
    set tie_nets {}
    set sum_x 0.0
    set sum_y 0.0
    set placed 0
    foreach inst $members($number) {
      set name [$inst getName]
      regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind
      incr count($kind)
      set master [[$inst getMaster] getName]
      if {$kind eq "tielo"} {
        set expected $tie_low
      } elseif {[info exists mix_master($kind)]} {
        set expected $mix_master($kind)
      } else {
        fault "$name is of no kind in the mix"
        continue
      }
      if {$master ne $expected} {
        fault "$name is $master, not $expected"
      }
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fault "$name is not placed"
      } else {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr placed
      }

      # inputs on a net that a tie low cell drives
      foreach iterm [signal_terms $inst INPUT] {
        incr inputs
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fault "input $pin is unconnected"
          continue
        }
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW"} {
            set tied 1
          }
        }
        if {!$tied} {
          fault "input $pin is on [$net getName], which no tie low cell drives"
        }
      }

      # outputs open, but for the low ties
      foreach iterm [signal_terms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$kind eq "tielo"} {
          if {$net eq "NULL"} {
            fault "tie $name drives no net"
          } else {
            lappend tie_nets $net
          }
        } elseif {$net ne "NULL"} {
          fault "output $name/[[$iterm getMTerm] getName] is on net [$net getName]"
        }
      }

      # supplies
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          fault "supply pin $name/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }

    # tie loads
    foreach net [lsort -unique $tie_nets] {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $tie_loads} {
        fault "tie net [$net getName] carries $loads inputs, over $tie_loads"
      }
    }

    # the mix
    foreach {kind master wanted} $mix {
      set have [expr {[info exists count($kind)] ? $count($kind) : 0}]
      if {$have < $wanted} {
        fault "cluster $number lacks $kind ($have of $wanted)"
      }
    }
    set wanted_low [expr {($inputs + $tie_loads - 1) / $tie_loads}]
    set have [expr {[info exists count(tielo)] ? $count(tielo) : 0}]
    if {$have < $wanted_low} {
      fault "cluster $number lacks tielo ($have of $wanted_low for $inputs inputs)"
    }

    # centre and spread
    if {!$placed} {
      continue
    }
    set centre_x [expr {$sum_x / $placed}]
    set centre_y [expr {$sum_y / $placed}]
    set spread 0.0
    foreach inst $members($number) {
      if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [centre $inst] x y
        set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
      }
    }
    if {[um $spread] > $spread_limit} {
      fault [format "cluster %s has a cell %.2f um from its centre, over %.1f um" $number [um $spread] $spread_limit]
    }
    lappend centres [list $number $centre_x $centre_y]
    set kinds {}
    foreach kind [lsort [array names count]] {
      lappend kinds $kind=$count($kind)
    }
    puts [format "spare_reach: cluster %s centre (%.2f, %.2f) um, %d cells, spread %.2f um, %s" \
      $number [um $centre_x] [um $centre_y] [llength $members($number)] [um $spread] [join $kinds " "]]
  }

  # distance of every standard cell to the nearest cluster
  if {![llength $centres]} {
    fault "no placed cluster"
    finish
  }
  set worst -1.0
  set worst_cell ""
  set bands {10 20 30 40 50}
  array set band_count {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_number ""
    foreach centre $centres {
      lassign $centre number centre_x centre_y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_number $number
      }
    }
    set distance_um [um $nearest]
    puts [format "spare_reach: cell %s %.2f um from cluster %s" [$inst getName] $distance_um $nearest_number]
    foreach band $bands {
      if {$distance_um <= $band} {
        incr band_count($band)
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  foreach band $bands {
    set within [expr {[info exists band_count($band)] ? $band_count($band) : 0}]
    puts "spare_reach: $within cells at most $band um from a cluster"
  }
  if {$worst_cell eq ""} {
    fault "no standard cell to measure"
    finish
  }
  set worst_um [um $worst]
  puts [format "spare_reach: worst distance %.2f um, at %s" $worst_um $worst_cell]
  if {$worst_um > $limit} {
    fault [format "worst distance %.2f um at %s, over %s um" $worst_um $worst_cell $limit]
  }
} message]} {
  puts "spare_reach: FAIL check stopped: $message"
  exit 1
}
finish
