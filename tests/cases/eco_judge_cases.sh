#!/bin/bash
# ECO judge cases
#
# Feeds scripts/eco_judge.py the log lines of an ECO round and of the next
# round's judgement, and checks that it keeps a round that improved every
# figure and undoes one that lost setup (below the setup floor, where one
# is given), left routing violations or whose logs lack a figure.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Write a round's log: starting figures and what routing left.
round_log() {
  printf 'eco: repairing setup %s ps, hold %s ps, %s slew and 0 capacitance violations\n' "$2" "$3" "$4" > "$work/$1"
  if [ -n "$5" ]; then
    printf 'eco: detailed routing left %s violations\n' "$5" >> "$work/$1"
  fi
}

# Write a judgement's log.
judged_log() {
  printf 'eco: judged only, setup %s ps, hold %s ps, %s slew and 0 capacitance violations\n' "$2" "$3" "$4" > "$work/$1"
}

# Run one case and compare the verdict with the expected exit code:
# expect NAME CODE [OPTION...] ROUND_LOG JUDGED_LOG
expect() {
  local name=$1 want=$2
  shift 2
  local options=()
  while [ $# -gt 2 ]; do
    options+=("$1")
    shift
  done
  python3 scripts/eco_judge.py "${options[@]}" "$work/$1" "$work/$2" > "$work/$name.out"
  local got=$?
  if [ "$got" = "$want" ]; then
    echo "eco_judge_cases: PASS $name: $(cat "$work/$name.out")"
  else
    echo "eco_judge_cases: FAIL $name: exit $got, expected $want: $(cat "$work/$name.out")"
    failures=$((failures + 1))
  fi
}

round_log clean_round -1.4 -4.5 189 0
judged_log better 0.5 1.0 20
expect kept 0 clean_round better

judged_log setup_lost -14.9 -2.0 155
expect setup_lost 1 clean_round setup_lost

round_log shorted_round -1.4 -4.5 189 2
expect routing_left 1 shorted_round better

round_log uncounted_round -1.4 -4.5 189 ""
expect no_routing_count 1 uncounted_round better

# with a setup floor, a small setup loss above it is kept, and one that
# ends under it is not
round_log flat_round 23.5 1.7 0 0
judged_log setup_eased 21.0 3.0 0
expect floor_kept 0 --setup-floor 10 flat_round setup_eased
judged_log setup_under_floor 8.0 3.0 0
expect floor_lost 1 --setup-floor 10 flat_round setup_under_floor
expect no_floor_lost 1 flat_round setup_eased
expect floor_unreadable 2 --setup-floor ten flat_round setup_eased

echo "eco: nothing to read" > "$work/empty"
expect no_figures 1 clean_round empty

if [ "$failures" = 0 ]; then
  echo "eco_judge_cases: PASS"
else
  echo "eco_judge_cases: FAIL $failures cases"
  exit 1
fi
