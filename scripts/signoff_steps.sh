#!/usr/bin/env bash
# The steps of `make signoff`, timed and counted.
#
#   signoff_steps.sh MAKE LOGDIR
#
# The base is built to GDS and its hand-off views first, so that its signoff
# run compares the committed views with fresh ones. The ECO stages follow on
# the routed base: eco1, then eco on the routed eco1, then eco2, each with its
# ECO checks. The delivered revision (eco) gets its hand-off views, and every
# revision gets one whole signoff run with its variant and design file.
#
# A signoff run goes in the background beside the next layout step. Only one
# runs at a time, because a detailed route takes up to 49 GB and a signoff run
# up to 18 GB. The skew check comes last, since it reads the slow-corner SPEF
# that the base's signoff run extracts.
# Every step runs even when another fails; an ECO stage whose start database is
# missing fails at once. The last line gives the totals, and the exit status is
# 0 only when every step passed.
set -u
make_cmd=$1
logs=$2
mkdir -p "$logs"
begin=$(date +%s)
passed=0
failed=0
background_pid=
background_name=
background_start=0

verdict() { # name status seconds
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $1 pass in $3 s"
  else
    failed=$((failed + 1))
    tail -20 "$logs/$1.log"
    echo "signoff: $1 FAIL in $3 s"
  fi
}

step() { # name make-arguments...
  local name=$1 start status
  shift
  start=$(date +%s)
  $make_cmd --no-print-directory "$@" > "$logs/$name.log" 2>&1
  status=$?
  verdict "$name" "$status" $(($(date +%s) - start))
}

# the signoff run in the background ends before the next one starts
finish_background() {
  local status
  [ -n "$background_pid" ] || return 0
  wait "$background_pid"
  status=$?
  verdict "$background_name" "$status" $(($(date +%s) - background_start))
  grep -E '^SIGNOFF ' "$logs/$background_name.log" || echo "signoff: $background_name printed no verdict"
  background_pid=
}

background() { # name make-arguments...
  finish_background
  background_name=$1
  shift
  background_start=$(date +%s)
  $make_cmd --no-print-directory "$@" > "$logs/$background_name.log" 2>&1 &
  background_pid=$!
}

step final final
step handoff handoff
background signoff-full signoff-full

for own in scan-shift fourstate slvt-final check-floorplan; do
  step "$own" "$own"
done

step eco-eco1 eco VARIANT=eco1
step scan-shift-eco1 scan-shift NETLIST=build/flow/eco1/results/6_final.v
background signoff-full-eco1 signoff-full VARIANT=eco1 RTL_REV=eco1

step eco-eco eco VARIANT=eco
step scan-shift-eco scan-shift NETLIST=build/flow/eco/results/6_final.v
step handoff-eco handoff VARIANT=eco
background signoff-full-eco signoff-full VARIANT=eco RTL_REV=eco

step eco-eco2 eco VARIANT=eco2
step scan-shift-eco2 scan-shift NETLIST=build/flow/eco2/results/6_final.v
background signoff-full-eco2 signoff-full VARIANT=eco2 RTL_REV=eco2
finish_background

step skew-final skew-final

echo "$passed passed, $failed failed, $(($(date +%s) - begin)) s in all"
[ "$failed" -eq 0 ]
