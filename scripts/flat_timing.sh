#!/bin/bash
# Flat timing across the hierarchy
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
corner=${2:-}
option=${3:-}
usage="usage: bash scripts/flat_timing.sh func|shift slow|typical|fast [--placed]"
case "$mode" in func | shift) ;; *) echo "$usage"; exit 2 ;; esac
case "$corner" in slow | typical | fast) ;; *) echo "$usage"; exit 2 ;; esac
case "$option" in "" | --placed) ;; *) echo "$usage"; exit 2 ;; esac

build=${BUILD:-build}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
run=$build/flat_timing/${mode}_$corner
rm -rf "$run"
mkdir -p "$run/inputs"

verdict() {
  echo "$1" | tee "$run/summary.txt"
  [[ $1 == "flat_timing: PASS"* ]]
  exit $?
}

# take the corner's libraries from the platform, with the SRAM views
libraries=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/flow/samfya_pf/config.mk" \
  PROJECT_ROOT="$PWD" print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS)
prefix=$(case "$corner" in slow) echo WC ;; typical) echo TC ;; fast) echo BC ;; esac)
cells=$(echo "$libraries" | sed -n "s/^${prefix}_NLDM_LIB_FILES *[:=] *//p")
memories=$(echo "$libraries" | sed -n 's/^ADDITIONAL_LIBS *[:=] *//p')
if [ -z "$cells" ] || [ -z "$memories" ]; then
  verdict "flat_timing: FAIL $mode $corner: no library list from the platform"
fi

# find each level's final netlist and parasitics
# A level's views folder holds parasitics extracted for one corner. The
# flow's own file serves both corners where there are none, or where they
# are older than the netlist.
declare -A netlist spef
missing=()
for level in samfya_pf pf_bank pf_builder; do
  netlist[$level]=$build/$level/results/6_final.v
  spef[$level]=$build/$level/views/${level}_$corner.spef
  if [ ! -f "${spef[$level]}" ] || [ "${netlist[$level]}" -nt "${spef[$level]}" ]; then
    spef[$level]=$build/$level/results/6_final.spef
  fi
  for file in "${netlist[$level]}" "${spef[$level]}"; do
    [ -f "$file" ] || missing+=("$level ($file)")
  done
done

# For development only, --placed stands a level's placed database in for
# its missing final netlist, with parasitics estimated from placement.
# Such a run always fails.
development=""
if [ ${#missing[@]} -gt 0 ] && [ -z "$option" ]; then
  verdict "flat_timing: FAIL $mode $corner: missing ${missing[*]}"
fi
if [ -n "$option" ]; then
  stand_ins=()
  for level in samfya_pf pf_bank pf_builder; do
    [ -f "${netlist[$level]}" ] && [ -f "${spef[$level]}" ] && continue
    database=$build/$level/results/3_place.odb
    if [ ! -f "$database" ]; then
      verdict "flat_timing: FAIL $mode $corner: missing ${netlist[$level]} and $database"
    fi
    placed=$build/flat_timing/placed/$level
    mkdir -p "$placed"
    if [ ! -f "$placed/$level.spef" ] || [ "$database" -nt "$placed/$level.odb" ]; then
      echo "flat_timing: writing the placed netlist of $level from $database"
      cp -p "$database" "$placed/$level.odb"
      PLACED_DATABASE=$placed/$level.odb PLACED_NAME=$placed/$level PLACED_LIBERTY="$cells $memories" \
        PLATFORM_DIR=$flow_home/platforms/asap7 \
        openroad -no_init -no_splash -threads $threads -exit /dev/stdin > "$placed/export.log" 2>&1 <<'EOF'
read_db $::env(PLACED_DATABASE)
foreach library $::env(PLACED_LIBERTY) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# leave out cells without signal pins, as the final netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NAME).v
estimate_parasitics -placement -spef_file $::env(PLACED_NAME).spef
EOF
      if [ $? -ne 0 ] || [ ! -s "$placed/$level.spef" ]; then
        verdict "flat_timing: FAIL $mode $corner: no placed netlist of $level, see $placed/export.log"
      fi
    fi
    netlist[$level]=$placed/$level.v
    spef[$level]=$placed/$level.spef
    stand_ins+=("$level placed")
  done
  development="development run, ${stand_ins[*]:-no stand-in}"
  echo "flat_timing: $development"
fi

# copy the inputs, since other runs rebuild them
: > "$run/inputs/manifest.txt"
for level in samfya_pf pf_bank pf_builder; do
  cp "${netlist[$level]}" "$run/inputs/$level.v" && cp "${spef[$level]}" "$run/inputs/$level.spef" ||
    verdict "flat_timing: FAIL $mode $corner: could not copy the inputs of $level"
  for file in "${netlist[$level]}" "${spef[$level]}"; do
    echo "$file $(date -r "$file" '+%F %T') md5 $(md5sum < "$file" | cut -c1-32)" >> "$run/inputs/manifest.txt"
  done
done
sed 's/^/flat_timing: input /' "$run/inputs/manifest.txt"

# time the flat design in one sta session
sdc=constraints/samfya_pf_flat_func.sdc
[ "$mode" = shift ] && sdc=constraints/samfya_pf_flat_shift.sdc
FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$run FLAT_THREADS=$threads \
  FLAT_LIBERTY="$cells $memories" \
  FLAT_NETLISTS="$run/inputs/pf_bank.v $run/inputs/pf_builder.v $run/inputs/samfya_pf.v" \
  FLAT_SPEF_TOP=$run/inputs/samfya_pf.spef \
  FLAT_SPEF_PF_BANK=$run/inputs/pf_bank.spef \
  FLAT_SPEF_PF_BUILDER=$run/inputs/pf_builder.spef \
  FLAT_SDC=$sdc FLAT_DEVELOPMENT="$development" \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee "$run/flat_timing.log" | grep --line-buffered -v '^flat_timing: \(PASS\|FAIL\)'
status=$?

# An sta error ends the session before its verdict.
result=$(grep -a '^flat_timing: \(PASS\|FAIL\)' "$run/flat_timing.log" | tail -1)
errors=$(grep -a -m1 '^Error' "$run/flat_timing.log")
if [ -z "$result" ]; then
  verdict "flat_timing: FAIL $mode $corner: sta stopped (exit $status): ${errors:-no verdict}, see $run/flat_timing.log"
fi
if [ -n "$errors" ] && [[ $result == "flat_timing: PASS"* ]]; then
  verdict "flat_timing: FAIL $mode $corner: sta reported $errors"
fi
verdict "$result"
