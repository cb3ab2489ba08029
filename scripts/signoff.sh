#!/usr/bin/env bash
# Sign-off from a clean checkout

set -u
logs=build/logs
mkdir -p "$logs"
failures=$logs/signoff-failures
: > "$failures"
start=$(date +%s)

# Targets that are known to fail and that the README and signoff/pending
# list. None at present.
misses=""

# Run one make target into its own log. A fault target must fail, and a
# listed miss is reported either way but fails the run only if it passes,
# since the README would then be wrong.
step() {
  local target=$1 expect=${2:-pass} began result
  began=$(date +%s)
  echo "signoff: $target started"
  if make --no-print-directory "$target" FLOW_CORES=6 > "$logs/signoff-$target.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$expect" = miss ] && [ "$result" = fail ]; then
    echo "signoff: $target failed, a miss that the README lists, in $(( $(date +%s) - began )) s"
  elif [ "$result" = "$expect" ]; then
    echo "signoff: $target ${result}ed as it must, in $(( $(date +%s) - began )) s"
  else
    echo "signoff: $target FAILED: it ${result}ed where it must ${expect/miss/fail as listed} (see $logs/signoff-$target.log)"
    echo "$target" >> "$failures"
  fi
}

# Run targets one after another
lane() {
  local target
  for target in "$@"; do
    if [[ $target == *-fault ]]; then
      step "$target" fail
    elif [[ " $misses " == *" $target "* ]]; then
      step "$target" miss
    else
      step "$target"
    fi
  done
}

# The slice to its views, which the top's flow takes
lane slice-views

# The routed timing of both levels, which writes the parasitics that flat
# timing and the hand-off read
lane slice-checks &
lane top-checks &
wait

# The sign-off runs beside the own checks. The top's run reads the slice's
# report, so it follows the slice's. A lane keeps each check ahead of its
# fault target, which writes into the check's folder.
lane signoff-slice signoff-top &
lane flow-check-routed flat-timing topmetal2-check scan-shift-sim-final reset-sim-final \
  scan-shift-sim reset-sim own-check-faults flat-timing-fault topmetal2-check-fault \
  scan-shift-sim-final-fault reset-sim-final-fault &
lane antenna-strict antenna-strict-fault &
lane handoff handoff-check handoff-check-fault handoff-spares-fault &
wait

# The IR drop of both levels, from the sign-off runs
lane ir-total ir-total-fault

echo "signoff: took $(( $(date +%s) - start )) s"
if [ -s "$failures" ]; then
  echo "signoff: failed: $(tr '\n' ' ' < "$failures")"
  exit 1
fi
echo "signoff: every step passed"
