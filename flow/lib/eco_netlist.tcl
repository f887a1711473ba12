# Netlist edits of a functional ECO

proc eco_net {name driver} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_change: net $name not found"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
      set found 1
    }
  }
  if {!$found} {
    error "eco_change: net $name is not driven by $driver"
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_change: instance $inst_name not found"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_change: $inst_name/$pin has no net"
  }
  return $net
}

# Create a cell and connect its pins, given as pin and net pairs.
proc eco_cell {name master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_change: cell $master_name not found"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "eco_change: cell $name would take the name of a net"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# A new net never takes a cell's name (the netlist writer would give a
# wire and a cell the same name, which no reader takes): a net driven by a
# new cell's output Y is named after the cell with _y.
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "eco_change: net $name would take the name of a cell or net"
  }
  return [odb::dbNet_create $block $name]
}

# Move every load of a net but the kept pins to a new net.
proc eco_move_loads {net new_net keep} {
  set moved 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  return $moved
}
