#!/bin/bash
# Scan shift simulation of one level
#
# Usage: scripts/scan_shift.sh LEVEL [NETLIST]
# LEVEL is pf_bank, pf_builder or samfya_pf. A NETLIST given replaces the
# one written from the level's final database, and SCAN_SHIFT_OUT then
# names the working folder.
set -u
cd "$(dirname "$0")/.."

level=${1:-}
given=${2:-}
case "$level" in
  pf_bank | pf_builder | samfya_pf) ;;
  *)
    echo "usage: $0 pf_bank|pf_builder|samfya_pf [NETLIST]"
    exit 2
    ;;
esac
build=${BUILD:-build}
out=${SCAN_SHIFT_OUT:-$build/scan_shift/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/scan_shift_*.svh "$out/chains.json" "$out/sim" "$out/sim.log"
start=$SECONDS

# Check that a level's final database is there and no older than the others.
# Only 6_final.odb counts, because the hand-off is written from it. The
# flow writes it after every other database of the level, so an older one
# was left by an earlier run.
final_database() {
  local name=$1
  local results=$build/$name/results
  local database=$results/6_final.odb
  local stage present
  if [ ! -f "$database" ]; then
    present=$(cd "$results" 2> /dev/null && ls *.odb 2> /dev/null | paste -s -d ' ')
    echo "scan_shift: FAIL no final database $database, stages present: ${present:-none}"
    return 1
  fi
  for stage in "$results"/*.odb; do
    if [ "$stage" -nt "$database" ]; then
      echo "scan_shift: FAIL $database of $(date -r "$database" '+%F %T') is older than $(basename "$stage") of $(date -r "$stage" '+%F %T')"
      return 1
    fi
  done
  echo "scan_shift: $name from $database of $(date -r "$database" '+%F %T')"
}

# Copy a level's final database and write its netlist.
netlist() {
  local name=$1
  local database=$build/$name/results/6_final.odb
  rm -f "$out/$name.odb" "$out/$name.v"
  cp -p "$database" "$out/$name.odb" || exit 1
  SCAN_DATABASE=$out/$name.odb SCAN_NETLIST=$out/$name.v \
    openroad -no_init -no_splash -threads 2 -exit scripts/scan_netlist.tcl > "$out/$name.netlist.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$name.v" ]; then
    echo "scan_shift: FAIL no netlist from $database, see $out/$name.netlist.log"
    exit 1
  fi
  grep '^scan_netlist:' "$out/$name.netlist.log"
}

# check every level's final database first
levels=()
if [ -z "$given" ]; then
  levels+=("$level")
fi
if [ "$level" = samfya_pf ]; then
  levels+=(pf_builder pf_bank)
fi
checked=0
for name in "${levels[@]}"; do
  final_database "$name" || checked=1
done
if [ "$checked" -ne 0 ]; then
  echo "scan_shift: FAIL $level not shifted, a final database is missing or stale"
  exit 1
fi

# write the netlists, the partitions' too at the top
netlists=()
if [ -n "$given" ]; then
  echo "scan_shift: $level from $given"
  netlists+=("$given")
else
  netlist "$level"
  netlists+=("$out/$level.v")
fi
if [ "$level" = samfya_pf ]; then
  for partition in pf_builder pf_bank; do
    netlist "$partition"
    netlists+=("$out/$partition.v")
  done
fi

# trace the chains
echo "scan_shift: tracing the chains"
python3 scripts/scan_trace.py --top "$level" --json "$out/chains.json" --bench "$out" "${netlists[@]}"
traced=$?
if [ ! -f "$out/scan_shift_chains.svh" ]; then
  echo "scan_shift: FAIL the trace wrote no chain figures"
  exit 1
fi

# build the cell models and the simulation
echo "scan_shift: compiling with Icarus"
python3 scripts/scan_models.py --cells "$cells" --macros rtl/models/*.sv --out "$out/cells.v" "${netlists[@]}" || exit 1
iverilog -g2012 -o "$out/sim" -s scan_shift_tb -I "$out" \
  "$out/cells.v" rtl/models/*.sv "${netlists[@]}" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$out/compile.log"
  echo "scan_shift: FAIL compile"
  exit 1
fi

# shift
echo "scan_shift: simulating"
vvp -n "$out/sim" | grep -v '\$finish called' | tee "$out/sim.log"
elapsed=$((SECONDS - start))
if [ "$traced" -eq 0 ] && grep -q '^scan_shift: PASS' "$out/sim.log" && ! grep -q 'FAIL' "$out/sim.log"; then
  echo "scan_shift: PASS $level in $elapsed s"
  exit 0
fi
echo "scan_shift: FAIL $level in $elapsed s"
exit 1
