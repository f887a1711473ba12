#!/bin/bash
# Spare reach check on bad inputs

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "spare_reach_bad: FAIL give one spared database (usage: $0 LEVEL_spared.odb)"
  exit 1
fi
good=$(realpath "$1")
work=$(mktemp -d "${TMPDIR:-/tmp}/spare_reach_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# Spoil a copy of the good database as SPOIL names.
cat > "$work/spoil.tcl" <<'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc cluster_cells {number} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${number}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "spoil: $name not found"
    exit 1
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# remove a whole cluster with its tie nets
proc remove_cluster {number} {
  set block [ord::get_db_block]
  foreach inst [cluster_cells $number] {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match spare_${number}_low_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

switch $::env(SPOIL) {
  cluster_removed {
    # Remove the cluster whose loss leaves a cell furthest from the rest.
    set centres {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] && ![info exists seen($number)]} {
        set seen($number) 1
        set sum_x 0.0
        set sum_y 0.0
        set cells [cluster_cells $number]
        foreach cell $cells {
          lassign [centre $cell] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list $number [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
      }
    }
    set points {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        lappend points [centre $inst]
      }
    }
    set chosen ""
    set chosen_worst 0.0
    foreach removed $centres {
      set worst 0.0
      foreach point $points {
        set nearest Inf
        foreach centre $centres {
          if {$centre ne $removed} {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $centre 1], [lindex $point 1] - [lindex $centre 2]))}]
          }
        }
        set worst [expr {max($worst, $nearest)}]
      }
      if {$worst > $chosen_worst} {
        set chosen [lindex $removed 0]
        set chosen_worst $worst
      }
    }
    if {$chosen eq ""} {
      puts "spoil: no cluster to remove"
      exit 1
    }
    puts [format "spoil: cluster %s removed, worst distance then %.2f um" $chosen \
      [expr {$chosen_worst / [$block getDefUnits]}]]
    remove_cluster $chosen
  }
  input_open {
    # leave one input of the first cluster unconnected
    [[spare spare_00_nand2_0] findITerm A] disconnect
    puts "spoil: spare_00_nand2_0/A disconnected"
  }
  input_on_signal {
    # put one input on a net that a logic cell drives
    set driven ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driven [$iterm getNet]
          break
        }
      }
      if {$driven ne ""} {
        break
      }
    }
    set iterm [[spare spare_00_nand2_1] findITerm B]
    $iterm disconnect
    $iterm connect $driven
    puts "spoil: spare_00_nand2_1/B on [$driven getName]"
  }
  output_on_net {
    # give one spare output a net
    set net [odb::dbNet_create $block spare_probe_net]
    [[spare spare_00_inv_0] findITerm Y] connect $net
    puts "spoil: spare_00_inv_0/Y on spare_probe_net"
  }
  part_missing {
    # take one cell out of the mix
    odb::dbInst_destroy [spare spare_00_xor2_0]
    puts "spoil: spare_00_xor2_0 removed"
  }
  no_spares {
    # remove every cluster
    set numbers {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        lappend numbers $number
      }
    }
    foreach number [lsort -unique $numbers] {
      remove_cluster $number
    }
    puts "spoil: [llength [lsort -unique $numbers]] clusters removed"
  }
}
write_db $::env(BAD_DB)
EOF

# Check one database and keep its log and exit status.
run() {
  local name=$1 database=$2 limit=${3:-}
  SPARE_DB=$database SPARE_LIMIT_UM=$limit openroad -no_init -exit -threads 1 scripts/spare_reach.tcl > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  echo "spare_reach_bad: $name exit $(cat "$work/$name.rc"), $(grep -E '^spare_reach: (PASS|FAIL)' "$work/$name.log" | tail -1)"
}

# Make a bad copy of the good database.
spoil() {
  local name=$1
  if ! GOOD_DB=$good BAD_DB=$work/$name.odb SPOIL=$name \
      openroad -no_init -exit -threads 1 "$work/spoil.tcl" > "$work/$name.spoil.log" 2>&1 \
      || [ ! -f "$work/$name.odb" ]; then
    echo "spare_reach_bad: FAIL the $name copy was not written"
    tail -5 "$work/$name.spoil.log"
    status=1
    return 1
  fi
  grep '^spoil:' "$work/$name.spoil.log" | sed 's/^/spare_reach_bad: /'
}

# Expect exit 1 with a failure line that the good database does not give.
expect() {
  local name=$1 pattern=$2
  if [ ! -f "$work/$name.rc" ]; then
    echo "spare_reach_bad: FAIL $name was not checked"
    status=1
  elif [ "$(cat "$work/$name.rc")" = 0 ]; then
    echo "spare_reach_bad: FAIL $name did not fail"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    echo "spare_reach_bad: FAIL $name failed, but not on '$pattern'"
    grep -E 'fault|FAIL' "$work/$name.log" | head -5
    status=1
  elif grep -q -E "$pattern" "$work/good.log"; then
    echo "spare_reach_bad: FAIL the good database also gives '$pattern'"
    status=1
  else
    echo "spare_reach_bad: $name fails as expected: $(grep -m1 -E "$pattern" "$work/$name.log")"
  fi
}

# good database
echo "spare_reach_bad: good database $good"
run good "$good"
if [ "$(cat "$work/good.rc")" != 0 ] || ! grep -q '^spare_reach: PASS$' "$work/good.log"; then
  echo "spare_reach_bad: FAIL the good database does not pass"
  grep -E 'fault|FAIL' "$work/good.log" | head -5
  status=1
fi

# bad copies
spoil cluster_removed && run cluster_removed "$work/cluster_removed.odb"
expect cluster_removed 'FAIL worst distance [0-9.]+ um at .*, over'
spoil input_open && run input_open "$work/input_open.odb"
expect input_open 'fault, input spare_00_nand2_0/A is unconnected'
spoil input_on_signal && run input_on_signal "$work/input_on_signal.odb"
expect input_on_signal 'fault, input spare_00_nand2_1/B is on .*, which no tie low cell drives'
spoil output_on_net && run output_on_net "$work/output_on_net.odb"
expect output_on_net 'fault, output spare_00_inv_0/Y is on net spare_probe_net'
spoil part_missing && run part_missing "$work/part_missing.odb"
expect part_missing 'fault, cluster 00 lacks xor2 \(0 of 1\)'
spoil no_spares && run no_spares "$work/no_spares.odb"
expect no_spares 'FAIL no spare cell in the level'
run tight_limit "$good" 20
expect tight_limit 'FAIL worst distance [0-9.]+ um at .*, over 20 um'
run missing_file "$work/absent.odb"
expect missing_file 'FAIL database .*absent.odb missing'

if [ $status = 0 ]; then
  echo "spare_reach_bad: PASS, the good database passes and every bad input fails"
else
  echo "spare_reach_bad: FAIL"
fi
exit $status
