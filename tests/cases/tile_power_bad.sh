#!/bin/bash
# Tile power on bad inputs

set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
top_odb=${1:-$build/samfya_pf/results/6_final.odb}
work=$(mktemp -d "${TMPDIR:-/tmp}/tile_power_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# Run the tile script and keep its log and exit status.
run() {
  local name=$1
  shift
  openroad -threads 1 -python -exit scripts/tile_power.py --build "$build" --top-odb "$top_odb" "$@" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  echo "tile_power_bad: $name exit $(cat "$work/$name.rc")"
}

# Expect exit 1 with a failure line that the real inputs do not give.
expect() {
  local name=$1
  local pattern=$2
  if [ "$(cat "$work/$name.rc")" != 1 ]; then
    echo "tile_power_bad: FAIL $name did not fail"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    echo "tile_power_bad: FAIL $name failed, but not on '$pattern'"
    grep 'FAIL' "$work/$name.log" | head -5
    status=1
  elif grep -q -E "$pattern" "$work/real.log"; then
    echo "tile_power_bad: FAIL the real inputs also give '$pattern'"
    status=1
  else
    echo "tile_power_bad: $name fails as expected: $(grep -m1 -E "$pattern" "$work/$name.log")"
  fi
}

# real inputs
echo "tile_power_bad: top database $top_odb"
run real

# Write a copy of a database with every macro of one kind moved onto the first.
stack() {
  local source=$1 kind=$2 copy=$3
  openroad -threads 1 -python -exit /dev/stdin > "$work/stack.log" 2>&1 <<PYTHON
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$source")
macros = [inst for inst in database.getChip().getBlock().getInsts()
          if inst.getMaster().getName().startswith("$kind")]
x, y = macros[0].getLocation()
for inst in macros[1:]:
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)
odb.write_db(database, "$copy")
print(f"stacked {len(macros)} macros")
PYTHON
  echo "tile_power_bad: $(tail -1 "$work/stack.log") of $kind in $copy"
}

# bank with its record arrays stacked in one tile
stack "$build/pf_bank/results/6_final.odb" fakeram_256x64 "$work/bank_stacked.odb"
run records --bank-odb "$work/bank_stacked.odb"
expect records 'FAIL tile [0-9]+,[0-9]+ holds [3-9] fakeram_256x64'

# builder with its register files stacked in one tile
stack "$build/pf_builder/results/6_final.odb" fakeregfile_ "$work/builder_stacked.odb"
run register_files --builder-odb "$work/builder_stacked.odb"
expect register_files "FAIL the builder's register files lie in 1 tile"

# bank table with one record array at twice its power
mkdir -p "$work/signoff/pf_bank/power"
for level in samfya_pf pf_builder; do
  if [ -d "$build/signoff/$level" ]; then
    ln -s "$(realpath "$build/signoff/$level")" "$work/signoff/$level"
  fi
done
cp "$build/signoff/pf_bank/report.json" "$work/signoff/pf_bank/"
awk -F '\t' -v OFS='\t' '$1 == "g_rec[0].u_rec.u_macro" { $6 = 2 * $6; changed++ } { print }
  END { exit changed != 1 }' "$build/signoff/pf_bank/power/instances.tsv" \
  > "$work/signoff/pf_bank/power/instances.tsv" ||
  echo "tile_power_bad: the bank table has no single row g_rec[0].u_rec.u_macro"
run doctored --signoff "$work/signoff"
expect doctored 'FAIL u_bank[0-3]: [0-9.]+ mW placed, the pf_bank sign-off run gives'

# builder database missing
run missing --builder-odb "$work/none.odb"
expect missing 'FAIL pf_builder database missing'

if [ $status = 0 ]; then
  echo "tile_power_bad: PASS, every bad input fails"
else
  echo "tile_power_bad: FAIL"
fi
exit $status
