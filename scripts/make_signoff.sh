#!/bin/bash
# Runs make signoff: every level from RTL to GDS, the sign-off command on each level with its figures
# recorded in runs/signoff.csv, the project's own checks and the delivery. Every step runs, and the
# script exits 1 at the end if any of them failed.
#
# The lane and the top's flow up to detailed routing run side by side. The top is placed, clocked and
# routed on the committed partition views (views/tical_lane), which are copies of the views that make
# handoff writes from the lane's final database; the lane's sign-off holds those copies to the ones
# rebuilt here (its rebuilt check). The top's final stage merges the lane's GDS and its sign-off reads
# the lane's views, so both wait for the lane's final database and views. The top's sign-off then waits
# for the lane's to end, since its levels check reads the lane's own run (build/signoff/tical_lane), which
# must have passed on the same GDS. The project's checks and the delivery run beside the sign-off runs.
#
# Each step's start and end go to build/signoff_stages.log, and each branch's output to its own log in
# build/. Thread counts are fixed: the flows' own (mk/lane.mk, mk/top.mk), the lane's sign-off on 6
# jobs and the top's on 10.

set -u
make="${MAKE:-make} --no-print-directory"
top_views="${SIGNOFF_TOP_VIEWS:-views/tical_lane}"
log=build/signoff_stages.log
lane_ready=build/.signoff_lane_ready
lane_delivered=build/.signoff_lane_delivered
top_ready=build/.signoff_top_ready
lane_signed=build/.signoff_lane_signed

mkdir -p build
rm -f "$log" "$lane_ready" "$lane_delivered" "$top_ready" "$lane_signed"
stage() { echo "$(date -u +%FT%TZ) $*" >> "$log"; }
# step NAME COMMAND...: runs the command, logs its start, end and exit status
step() {
  local name=$1
  shift
  stage "$name start"
  "$@"
  local rc=$?
  stage "$name end rc $rc"
  return $rc
}

stage "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)"

# lane: final database and views, then its delivery and its sign-off
(
  step lane-final $make lane-final || exit 1
  step lane-views $make lane-views || exit 1
  touch "$lane_ready"
  rc=0
  step handoff-lane $make handoff-lane || rc=1
  touch "$lane_delivered"
  step "signoff tical_lane" signoff run signoff/tical_lane.toml --record -j 6 || rc=1
  touch "$lane_signed"
  exit $rc
) > build/signoff_lane.log 2>&1 &
lane=$!

failed=""
# wait_for FILE PID: waits until FILE exists or the branch PID that would write it has ended
wait_for() {
  while [ ! -e "$1" ] && kill -0 "$2" 2> /dev/null; do sleep 30; done
  [ -e "$1" ]
}

# top: routed on the committed views, finished once the lane's GDS and views exist. Its flow up to
# routing runs at a lower priority than the lane's, which is the longer branch: the top's routing is done
# well before the lane's final database, and both routers together ask for more threads than there are
# cores.
(
  step top-route nice -n 10 $make top-route LANE_VIEWS="$top_views" || exit 1
  wait_for "$lane_ready" "$lane" || { stage "lane not ready, top not finished"; exit 1; }
  step top-final $make top-final LANE_VIEWS="$top_views" || exit 1
  touch "$top_ready"
  wait_for "$lane_signed" "$lane" || stage "lane sign-off did not end, top sign-off runs without it"
  step "signoff tical_top" signoff run signoff/tical_top.toml --record -j 10
) > build/signoff_top.log 2>&1 &
top=$!

# the project's checks once both final databases exist, then the delivery once the lane's is built
(
  rc=0
  wait_for "$lane_ready" "$lane" || rc=1
  wait_for "$top_ready" "$top" || rc=1
  for target in scan-shift-lane scan-shift-top reset-xcheck measure-lane measure-top flat-timing; do
    step "$target" $make "$target" || { rc=1; echo "failed: $target"; }
  done
  wait_for "$lane_delivered" "$lane" || rc=1
  step handoff $make handoff || { rc=1; echo "failed: handoff"; }
  step handoff-check-gds $make handoff-check-gds || { rc=1; echo "failed: handoff-check-gds"; }
  exit $rc
) > build/signoff_checks.log 2>&1 &
checks=$!

wait "$lane" || failed="$failed lane"
wait "$top" || failed="$failed top"
wait "$checks" || failed="$failed checks"
stage "end${failed:+, failed:$failed}"
if [ -n "$failed" ]; then
  echo "make signoff failed:$failed (build/signoff_*.log)"
  exit 1
fi
echo "make signoff: every step passed"
