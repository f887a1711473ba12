#!/bin/bash
# Landing checks
#
# Runs the bench, coverage and mutants at the top, the bank's coverage with
# its own bench, the bank through global and detailed placement with its
# target check and early sign-off, and the early sign-off of the builder
# and of the 1.1 top on their synthesized netlists, the four-state
# simulation of the top's control outputs, the ECO judge's cases and the
# scan shift check's refusal of a level without a final database.
# Jobs run side by side; the script fails if any of them fails.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
status=0

# Run one job in the background with its log.
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.rc" ) &
}

# Wait for one job, show its verdict lines and record a failure.
finish() {
  local name=$1
  while [ ! -f "$LOGS/$name.rc" ]; do
    sleep 5
  done
  local rc
  rc=$(cat "$LOGS/$name.rc")
  echo "ci: $name exit $rc"
  grep -E '^(PASS|FAIL|ERROR)|SIGNOFF|check_targets:|four_state: [0-9PF]|eco_judge_cases: |scan_shift_no_final: |Error|error:' "$LOGS/$name.log" | tail -40
  if [ "$rc" != 0 ]; then
    echo "ci: $name FAILED, log in $LOGS/$name.log"
    status=1
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

rm -f "$LOGS"/*.rc
passed=0
failed=0

# release 1.1 sources, which the top's and the partitions' benches read
make eco-sources || exit 1

# function checks at the top
start function signoff run signoff/samfya_pf.toml --only lock,design,bench,coverage,mutants -j 4 --out "$BUILD/signoff/ci_function"

# bank coverage, whose runs include the bank's own bench
start bank_bench signoff run signoff/pf_bank.toml --only coverage -j 2 --out "$BUILD/signoff/ci_bank_coverage"

# bank through placement, its targets and early sign-off
bank_job() {
  make bank-place NUM_CORES=8 &&
  make bank-check &&
  signoff run signoff/pf_bank.toml --early "$BUILD/pf_bank/results/3_place.odb" --out "$BUILD/signoff/ci_bank_early"
}
start bank bank_job

# builder and top on their synthesized netlists
builder_job() {
  make builder-synth NUM_CORES=1 &&
  signoff run signoff/pf_builder.toml --early "$BUILD/pf_builder/results/1_2_yosys.v" --out "$BUILD/signoff/ci_builder_early"
}
start builder builder_job

top_job() {
  make eco-top-synth NUM_CORES=1 &&
  signoff run signoff/samfya_pf.toml --early "$BUILD/eco/synth/results/1_2_yosys.v" --out "$BUILD/signoff/ci_top_early"
}
start top top_job

start four_state make four-state

start eco_judge bash tests/cases/eco_judge_cases.sh

# scan shift refuses a level without a current final database
start scan_no_final bash tests/cases/scan_shift_no_final.sh

for job in function bank_bench bank builder top four_state eco_judge scan_no_final; do
  finish $job
done

echo "ci: $passed passed, $failed failed"
exit $status
