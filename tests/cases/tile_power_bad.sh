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

# tile limit of 1 mW
run limit --limit-mw 1
expect limit 'FAIL tile [0-9]+,[0-9]+ holds [0-9.]+ mW, over 1 mW'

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
