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
