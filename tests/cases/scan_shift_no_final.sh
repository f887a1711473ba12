#!/bin/bash
# Scan shift without final databases

set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift_no_final.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# Write a level's empty stage databases with their dates (FOLDER LEVEL STAGE DATE ...).
stages() {
  local folder=$1/$2/results
  shift 2
  mkdir -p "$folder"
  while [ $# -gt 1 ]; do
    : > "$folder/$1.odb"
    touch -d "$2" "$folder/$1.odb"
    shift 2
  done
}

# Run the script on one build folder and keep its log and exit status.
run() {
  local name=$1 level=$2
  BUILD=$work/$name SCAN_SHIFT_OUT=$work/$name/scan_shift \
    bash scripts/scan_shift.sh "$level" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  echo "scan_shift_no_final: $name ($level) exit $(cat "$work/$name.rc")"
}

# Expect exit 1 on PATTERN before any netlist is written.
expect() {
  local name=$1 pattern=$2
  if [ "$(cat "$work/$name.rc")" != 1 ]; then
    echo "scan_shift_no_final: FAIL $name did not fail"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    echo "scan_shift_no_final: FAIL $name failed, but not on '$pattern'"
    grep 'FAIL' "$work/$name.log" | head -5
    status=1
  elif grep -q -E '^scan_netlist:|no netlist|tracing|compiling|simulating|PASS' "$work/$name.log"; then
    echo "scan_shift_no_final: FAIL $name went on past the database check"
    status=1
  elif grep -q -E "$pattern" "$work/good.log"; then
    echo "scan_shift_no_final: FAIL the good folder also gives '$pattern'"
    status=1
  else
    grep -E "$pattern" "$work/$name.log" | sed "s/^/scan_shift_no_final: $name fails as expected: /"
  fi
}

# Every level final. Its empty databases give no netlist, so the run must
# get past the database check of all three levels and stop there.
echo "scan_shift_no_final: good folder"
for level in samfya_pf pf_builder pf_bank; do
  stages "$work/good" $level 1_synth '2026-12-02 09:00' 6_1_fill '2026-12-02 11:00' 6_final '2026-12-02 11:05'
done
run good samfya_pf
for level in samfya_pf pf_builder pf_bank; do
  if ! grep -q "^scan_shift: $level from $work/good/$level/results/6_final.odb of 2026-12-02 11:05" "$work/good.log"; then
    echo "scan_shift_no_final: FAIL the good folder's $level was not taken from its final database"
    status=1
  fi
done
if grep -q -E 'final database|older than' "$work/good.log"; then
  echo "scan_shift_no_final: FAIL the good folder failed the database check"
  grep 'FAIL' "$work/good.log" | head -5
  status=1
fi

# A bank stopped after routing, with the copy of an earlier run beside it
echo "scan_shift_no_final: bank without a final database"
stages "$work/routed" pf_bank 1_synth '2026-12-02 09:00' 3_place '2026-12-02 09:30' 5_route '2026-12-02 10:30'
mkdir -p "$work/routed/scan_shift"
echo 'module pf_bank; endmodule' > "$work/routed/scan_shift/pf_bank.v"
: > "$work/routed/scan_shift/pf_bank.odb"
echo "build/pf_bank/results/6_final.odb of 2026-12-01 08:00:00" > "$work/routed/scan_shift/pf_bank.source"
run routed pf_bank
expect routed "FAIL no final database .*/routed/pf_bank/results/6_final.odb, stages present: 1_synth.odb 3_place.odb 5_route.odb"

# An ECO stage that emptied its results and wrote no final database
echo "scan_shift_no_final: ECO stage without a final database"
stages "$work/eco" pf_builder 1_synth '2026-12-02 09:00' 6_1_fill '2026-12-02 10:00'
run eco pf_builder
expect eco "FAIL no final database .*/eco/pf_builder/results/6_final.odb"

# A final database left from an earlier run, older than a new placement
echo "scan_shift_no_final: stale final database"
stages "$work/stale" pf_bank 1_synth '2026-12-01 09:00' 5_route '2026-12-01 10:00' 6_final '2026-12-01 10:30' 3_place '2026-12-02 09:30'
run stale pf_bank
expect stale "FAIL .*/stale/pf_bank/results/6_final.odb of 2026-12-01 10:30:00 is older than 3_place.odb of 2026-12-02 09:30:00"

# A final top joined with a placed bank
echo "scan_shift_no_final: final top with a placed bank"
stages "$work/top" samfya_pf 3_place '2026-12-02 09:00' 6_final '2026-12-02 11:00'
stages "$work/top" pf_builder 3_place '2026-12-02 08:00' 6_final '2026-12-02 08:40'
stages "$work/top" pf_bank 3_place '2026-12-02 08:00'
run top samfya_pf
expect top "FAIL no final database .*/top/pf_bank/results/6_final.odb"
if grep -q -E 'FAIL.*(final database|older than).*(samfya_pf|pf_builder)/results' "$work/top.log"; then
  echo "scan_shift_no_final: FAIL the final top or builder was refused"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "scan_shift_no_final: PASS"
else
  echo "scan_shift_no_final: FAIL"
fi
exit $status
