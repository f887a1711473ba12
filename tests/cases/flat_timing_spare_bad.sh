#!/bin/bash
# Flat timing on bad inputs: a spare flip-flop is left out of the clock
# checks only while a TIELO cell holds its clock pin. Each spoiled copy of
# the bank's netlist gives one spare another clock net, and flat timing
# must then fail on four unclocked register pins, one in each bank place.
# The copy keeps the bank's parasitics, so the run also reports them as
# not matching the netlist; the verdict must name the unclocked pins. The unspoiled build must
# pass (run make flat-timing first; this script does not judge it again).
#
# Usage: BUILD=FOLDER tests/cases/flat_timing_spare_bad.sh

set -u
cd "$(dirname "$0")/../.."
build=$(realpath "${BUILD:-build}")
netlist=$build/pf_bank/results/6_final.v
if [ ! -f "$netlist" ]; then
  echo "flat_timing_spare_bad: FAIL no bank netlist at $netlist"
  exit 1
fi
if ! grep -q "spare_00_dff_0 (.CLK(spare_00_low_0)," "$netlist"; then
  echo "flat_timing_spare_bad: FAIL $netlist has no spare_00_dff_0 clocked from spare_00_low_0"
  exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/flat_timing_spare_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

for spoil in open_clock high_clock; do
  copy=$work/$spoil
  mkdir -p "$copy/pf_bank/results"
  ln -s "$build/samfya_pf" "$copy/samfya_pf"
  ln -s "$build/pf_builder" "$copy/pf_builder"
  for file in "$build"/pf_bank/results/*; do
    ln -s "$file" "$copy/pf_bank/results/"
  done
  rm "$copy/pf_bank/results/6_final.v"
  case $spoil in
    open_clock)
      # the clock pin on a net that nothing drives
      sed -e 's/spare_00_dff_0 (.CLK(spare_00_low_0),/spare_00_dff_0 (.CLK(spare_00_open_clock),/' \
        "$netlist" > "$copy/pf_bank/results/6_final.v" ;;
    high_clock)
      # the clock pin tied high by the cluster's TIEHI
      sed -e 's/spare_00_dff_0 (.CLK(spare_00_low_0),/spare_00_dff_0 (.CLK(spare_00_high_clock),/' \
        -e 's/spare_00_tiehi_0 ();/spare_00_tiehi_0 (.H(spare_00_high_clock));/' \
        "$netlist" > "$copy/pf_bank/results/6_final.v" ;;
  esac
  if cmp -s "$netlist" "$copy/pf_bank/results/6_final.v"; then
    echo "flat_timing_spare_bad: FAIL the $spoil copy is not spoiled"
    status=1
    continue
  fi
  BUILD=$copy bash scripts/flat_timing.sh func slow > "$work/$spoil.log" 2>&1
  code=$?
  verdict=$(grep "^flat_timing: \(PASS\|FAIL\) func slow" "$work/$spoil.log" | tail -n 1)
  if [ $code -ne 0 ] && echo "$verdict" | grep -q "4 register clock pins have no clock"; then
    echo "flat_timing_spare_bad: $spoil fails as it must: ${verdict:0:160}"
  else
    echo "flat_timing_spare_bad: FAIL $spoil was not failed on its spare's clock (exit $code): $verdict"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "flat_timing_spare_bad: PASS, every bad input fails"
fi
exit $status
