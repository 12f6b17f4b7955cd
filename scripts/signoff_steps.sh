#!/usr/bin/env bash
# The steps of `make signoff`, timed and counted.
#
#   signoff_steps.sh MAKE LOGDIR
#
# The design is built to GDS and its hand-off views first, so that the
# signoff run compares the committed views with fresh ones. The whole signoff
# run, which takes the longest, then runs beside the project's own checks; the
# skew check comes last, since it reads the slow-corner SPEF that the signoff
# run extracts.
# Every step runs even when another fails; the last line gives the totals and
# the exit status is 0 only when every step passed.
set -u
make_cmd=$1
logs=$2
mkdir -p "$logs"
begin=$(date +%s)
passed=0
failed=0

verdict() { # step status seconds
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $1 pass in $3 s"
  else
    failed=$((failed + 1))
    tail -20 "$logs/$1.log"
    echo "signoff: $1 FAIL in $3 s"
  fi
}

step() { # step
  local start status
  start=$(date +%s)
  $make_cmd --no-print-directory "$1" > "$logs/$1.log" 2>&1
  status=$?
  verdict "$1" "$status" $(($(date +%s) - start))
}

step final
step handoff

start_full=$(date +%s)
$make_cmd --no-print-directory signoff-full > "$logs/signoff-full.log" 2>&1 &
full_pid=$!

for own in scan-shift fourstate slvt-final check-floorplan; do
  step "$own"
done

wait "$full_pid"
status=$?
verdict signoff-full "$status" $(($(date +%s) - start_full))
grep -E '^SIGNOFF ' "$logs/signoff-full.log" || echo "signoff: the signoff run printed no verdict"

step skew-final

echo "$passed passed, $failed failed, $(($(date +%s) - begin)) s in all"
[ "$failed" -eq 0 ]
