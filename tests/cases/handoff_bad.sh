#!/bin/bash
# Hand-off views on bad inputs

set -u
cd "$(dirname "$0")/../.."

build=$(realpath "${BUILD:-build}")
work=$(mktemp -d "${TMPDIR:-/tmp}/handoff_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# The constraints of each mode are written by make handoff, so that runs first.
if ! ls "$build"/handoff/*_func.sdc > /dev/null 2>&1; then
  echo "handoff_bad: FAIL no constraints in $build/handoff, run make handoff first"
  exit 1
fi

# Make a copy of the build of links to its files, which a case can replace.
mirror() {
  local name=$1
  local level folder
  mkdir -p "$work/$name/handoff"
  for level in pf_bank pf_builder samfya_pf; do
    for folder in results reports views handoff; do
      if [ -d "$build/$level/$folder" ]; then
        mkdir -p "$work/$name/$level"
        cp -rs "$build/$level/$folder" "$work/$name/$level/"
      fi
    done
  done
  cp -p "$build"/handoff/*.sdc "$work/$name/handoff/"
}

# Check one copy and keep its log and exit status.
run() {
  local name=$1
  python3 scripts/handoff.py --check --build "$work/$name" --out "$work/$name/handoff" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  echo "handoff_bad: $name exit $(cat "$work/$name.rc")"
}

# Expect exit 1 with a failure line that the good set does not give.
expect() {
  local name=$1
  local pattern=$2
  if [ "$(cat "$work/$name.rc")" != 1 ]; then
    echo "handoff_bad: FAIL $name did not fail"
    status=1
  elif ! grep -q -E "$pattern" "$work/$name.log"; then
    echo "handoff_bad: FAIL $name failed, but not on '$pattern'"
    grep 'FAIL' "$work/$name.log" | head -5
    status=1
  elif grep -q -E "$pattern" "$work/good.log"; then
    echo "handoff_bad: FAIL the good set also gives '$pattern'"
    status=1
  else
    echo "handoff_bad: $name fails as expected: $(grep -m1 -E "$pattern" "$work/$name.log")"
  fi
}

# Replace a link with a real copy of SOURCE, dated like the file at REFERENCE.
replace() {
  local link=$1 source=$2 reference=$3
  rm -f "$link"
  cp "$source" "$link"
  touch -d "$reference" "$link"
}

# good set
echo "handoff_bad: build $build"
mirror good
run good
if [ "$(cat "$work/good.rc")" != 0 ]; then
  echo "handoff_bad: FAIL the good set does not pass"
  grep 'FAIL' "$work/good.log" | head -5
  status=1
fi

# a builder Liberty view missing
mirror missing
rm "$work/missing/pf_builder/views/pf_builder_typical.lib"
run missing
expect missing 'FAIL pf_builder: Liberty typical .*pf_builder_typical.lib missing'

# a bank Liberty view dated a minute before its final database
mirror stale
database=$build/pf_bank/results/6_final.odb
replace "$work/stale/pf_bank/views/pf_bank_slow.lib" "$build/pf_bank/views/pf_bank_slow.lib" \
  "@$(($(stat -c %Y "$database") - 60))"
run stale
expect stale 'FAIL pf_bank: Liberty slow .* is older than the final database'

# Top parasitics of another run with a fresh date: those of the routed
# database before the ECO round where the build kept one that differs,
# else the final ones with one capacitance changed. An undone round leaves
# a kept copy equal to the final files.
mirror other_run
spef=$work/other_run/samfya_pf/handoff/samfya_pf_slow.spef
before=$build/samfya_pf/eco_before_round/6_final.spef
if [ -f "$before" ] && ! cmp -s "$before" "$build/samfya_pf/results/6_final.spef"; then
  echo "handoff_bad: other_run takes $before"
  replace "$spef" "$before" now
else
  echo "handoff_bad: other_run changes one capacitance of the final parasitics"
  rm -f "$spef"
  awk '!done && /^\*CAP/ { getline line; print; sub(/[0-9.eE+-]+$/, "1", line); print line; done = 1; next } { print }' \
    "$build/samfya_pf/handoff/samfya_pf_slow.spef" > "$spef"
fi
run other_run
expect other_run 'FAIL samfya_pf: parasitics slow .* differs from the final report'

# the top's copy of a bank view replaced by another corner's
mirror other_view
replace "$work/other_view/samfya_pf/views/pf_bank_slow.lib" "$build/pf_bank/views/pf_bank_typical.lib" now
run other_view
expect other_view "FAIL samfya_pf: the top was built on a pf_bank_slow.lib other than pf_bank's own"

# the bank's abstract without its M6 obstruction, dated like the real one
mirror no_obstruction
abstract=$build/pf_bank/views/pf_bank_handoff.lef
awk '$1 == "OBS" { inside = 1 }
     inside && $1 == "END" { inside = 0; drop = 0 }
     inside && $1 == "LAYER" { drop = ($2 == "M6") }
     !drop' "$abstract" > "$work/no_obstruction.lef"
replace "$work/no_obstruction/pf_bank/views/pf_bank_handoff.lef" "$work/no_obstruction.lef" "@$(stat -c %Y "$abstract")"
run no_obstruction
expect no_obstruction 'FAIL pf_bank: abstract .* has no obstruction on M6,'

# the builder's final database written again after its ECO record (the
# newer of eco.txt and eco_release.txt, as the collection takes it)
mirror after_eco
record=$(ls -t "$build/pf_builder/reports/eco.txt" "$build/pf_builder/reports/eco_release.txt" 2> /dev/null | head -n 1)
record=${record:-$build/pf_builder/reports/eco.txt}
replace "$work/after_eco/pf_builder/reports/$(basename "$record")" "$record" \
  "@$(($(stat -c %Y "$build/pf_builder/results/6_final.odb") - 60))"
run after_eco
expect after_eco 'FAIL pf_builder: final database .* is newer than its ECO record'

if [ $status = 0 ]; then
  echo "handoff_bad: PASS, the good set passes and every bad input fails"
else
  echo "handoff_bad: FAIL"
fi
exit $status
