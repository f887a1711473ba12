# SRAM clock pins and the register tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops that capture their data. Their clock pins are
# therefore taken off before the tree is built and hung on the nearest leaf
# of the ungated tree afterwards. Most flops sit behind clock gates, so the
# ungated leaves are mostly those that feed the gates.
proc detach_macro_clocks {} {
  set ::macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $::macro_clocks] SRAM clock pins taken off the tree"
}

# Return 1 if the clock net reaches the clock port through buffers only.
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

proc attach_macro_clocks {} {
  set block [ord::get_db_block]

  # leaves: buffered nets that clock flops or gates and reach the port ungated
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0 || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      continue
    }
    if {[ungated_clock $net]} {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y $driver]
    }
  }
  if {![llength $leaves]} {
    error "clock: no ungated leaf of the register tree found"
  }

  # Each SRAM gets a buffer of its own beside its clock pins, fed from the
  # net that feeds the nearest leaf buffer, so that it is clocked with the
  # leaf's flops. Its two clock pins take 25 fF each, which hung straight on
  # the leaf would double the leaf's load and slow every edge on it past the
  # clock slew limit. A buffer below the leaf instead clocked the SRAMs a
  # buffer later than their flops, and hold repair at their inputs ran out
  # of buffers.
  set pins {}
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name
    dict lappend pins $inst_name $pin_name
  }
  set count 0
  dict for {inst_name pin_names} $pins {
    set inst [$block findInst $inst_name]

    # centre of the SRAM's clock pins
    set px 0
    set py 0
    foreach pin_name $pin_names {
      set box [[$inst findITerm $pin_name] getBBox]
      incr px [expr {([$box xMin] + [$box xMax]) / 2}]
      incr py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set px [expr {$px / [llength $pin_names]}]
    set py [expr {$py / [llength $pin_names]}]

    # nearest leaf, whose own buffer type drives the SRAM
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y driver
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set best_driver $driver
        set nearest $distance
      }
    }
    set feed [[$best_driver findITerm A] getNet]

    # insert the buffer and move the clock pins onto it
    set buffer [odb::dbInst_create $block [$best_driver getMaster] sram_clock_buffer_$count]
    set clock_net [odb::dbNet_create $block sram_clock_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $clock_net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s %s on %s through %s, beside %s %.1f um away" $inst_name $pin_names \
      [$feed getName] [$buffer getName] [$best_driver getName] [ord::dbu_to_microns $nearest]]
    incr count
  }
}

# Return the late arrival (ps) of the clock's rising edge at a pin in one
# scene. Pin properties take the worst over all scenes, so the paths on the
# pin's vertex are read and picked by the scene in their tag.
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] || $name ne $scene} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock: no propagated clock at [get_full_name $pin] in scene $scene"
  }
  return $latest
}

# Return 1 for a flop, which excludes SRAMs and clock gates.
proc is_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc flop_median_arrival {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      lappend times [clock_arrival [sta::find_pin [$inst getName]/CLK] slow]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Return the slow-corner clock arrivals of the flops below a clock net.
proc flop_arrivals_below {net} {
  set times {}
  if {$net eq "NULL"} {
    return $times
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[is_flop $inst]} {
      lappend times [clock_arrival [sta::find_pin [$iterm getName]] slow]
    } elseif {[regexp {^(BUF|CLKBUF)} $name]} {
      lappend times {*}[flop_arrivals_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $name]} {
      lappend times {*}[flop_arrivals_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $times
}

# The tree builder delays some clock gates to match the latency of the
# deeper gated trees, one buffer at a time, and can overshoot by a buffer.
# A delay buffer is taken out when its flops would still be later than the
# flops' median without it. Buffers whose flops would land early stay,
# because a clock gate clocked earlier loses the same time on its enable
# and scan_en checks.
proc remove_late_delay_buffers {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set median [flop_median_arrival]

  # judge every buffer on the tree as built
  set late {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set times [flop_arrivals_below [[$inst findITerm Y] getNet]]
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set delay [expr {[clock_arrival [sta::find_pin [$inst getName]/Y] slow] \
      - [clock_arrival [sta::find_pin [$inst getName]/A] slow]}]
    if {$mean - $delay > $median} {
      lappend late [list $inst $mean $delay [llength $times]]
    }
  }

  # bypass and remove them
  foreach entry $late {
    lassign $entry inst mean delay count
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts [format "clock: %s taken out, its %d flops at %.1f ps against the median %.1f ps, %.1f ps each" \
      [$inst getName] $count $mean $median $delay]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# The SRAM buffers hang on nets that feed clock gates, a gate and two
# gated-tree levels ahead of the flops. Each buffer therefore gets a chain
# of BUFx4 at its input, one at a time, until its SRAM is clocked within
# half a step of the flops' median arrival.
proc balance_macro_clocks {} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [flop_median_arrival]

  # first guess of one BUFx4 with its wire at the slow corner
  set step 26.0
  set count 0
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set sram_pin ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sram_pin [$iterm getName]
      }
    }
    set pin [sta::find_pin $sram_pin]
    set first [clock_arrival $pin slow]
    lassign [$buffer getLocation] x y

    # add one delay buffer at a time, at most eight
    set added 0
    while {$target - [clock_arrival $pin slow] > $step / 2 && $added < 8} {
      set before [clock_arrival $pin slow]
      set net [odb::dbNet_create $block sram_clock_delay_$count]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $chain_master sram_clock_delay_${count}_buffer]
      [$delay findITerm A] connect [[$buffer findITerm A] getNet]
      [$delay findITerm Y] connect $net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr count
      incr added
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set step [expr {max(5.0, [clock_arrival $pin slow] - $before)}]
    }
    puts [format "clock: %s from %.1f to %.1f ps against the flops' median %.1f ps, %d delay buffers" \
      $sram_pin $first [clock_arrival $pin slow] $target $added]
  }
}

# An SRAM hung on a leaf of a deep branch can be clocked later than every
# flop, and a delay chain cannot pull it in. Its buffer is therefore fed one
# tree level higher at a time until it is no later than the flops' median,
# so that balance_macro_clocks can then delay it to the median.
proc advance_late_macro_clocks {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set median [flop_median_arrival]
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set sram_pin ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sram_pin [$iterm getName]
      }
    }
    set pin [sta::find_pin $sram_pin]
    set first [clock_arrival $pin slow]
    set feed [[$buffer findITerm A] getNet]
    set levels 0
    while {[clock_arrival $pin slow] > $median} {
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
        break
      }
      set feed [[$driver findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      incr levels
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    puts [format "clock: %s from %.1f to %.1f ps against the flops' median %.1f ps, fed %d levels higher from %s" \
      $sram_pin $first [clock_arrival $pin slow] $median $levels [$feed getName]]
  }
}

# The tree is built of BUFx24 alone. On a leaf that drives a few dozen
# flops a smaller buffer is faster, because its own delay is shorter and
# it loads the branch net less. Every clock buffer whose flops all land
# after the median is therefore given a smaller drive, one size at a time
# from the leaves up, for as long as its flops get earlier and stay within
# the tolerance of the median.
proc trim_late_clock_buffers {{tolerance 5.0}} {
  set block [ord::get_db_block]
  set sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set median [flop_median_arrival]

  # deepest buffers first
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers [list [clock_arrival [sta::find_pin [$inst getName]/A] slow] $inst]
  }

  set trimmed 0
  foreach entry [lsort -real -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set output [[$inst findITerm Y] getNet]
    set times [flop_arrivals_below $output]
    if {![llength $times] || [tcl::mathfunc::min {*}$times] < $median} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $median + $tolerance} {
      continue
    }
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_.*)$} [[$inst getMaster] getName] -> size library]} {
      continue
    }
    set first $mean
    set original [$inst getMaster]
    set kept $original
    foreach smaller [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      set master [[ord::get_db] findMaster $smaller$library]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      sta::worst_slack_cmd max
      set times [flop_arrivals_below $output]
      set trial [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$trial >= $mean || [tcl::mathfunc::min {*}$times] < $median - $tolerance} {
        $inst swapMaster $kept
        sta::worst_slack_cmd max
        break
      }
      set kept $master
      set mean $trial
      if {$mean <= $median + $tolerance} {
        break
      }
    }
    if {$kept ne $original} {
      puts [format "clock: %s from %s to %s, its %d flops from %.1f to %.1f ps against the median %.1f ps" \
        [$inst getName] [$original getName] [$kept getName] [llength $times] $first $mean $median]
      incr trimmed
    }
  }
  puts "clock: $trimmed clock buffers given a smaller drive"
}
