#!/usr/bin/env bash
# Model-check pass two with rumur: both models in both revisions must pass, every planted fault must fail
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_BUILD:-$here/../../build/murphi}
threads=2
limit=300
mkdir -p "$work"
status=0

# check NAME SOURCE EXPECT: EXPECT is "pass" or an error pattern the run must report
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log

  if ! rumur --quiet --threads $threads --deadlock-detection stuck --pack-state off \
      --output "$work/$name.c" "$source" > "$log" 2>&1; then
    echo "$name: FAIL (rumur)"
    status=1
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL (cc)"
    status=1
    return
  fi

  local start=$SECONDS
  timeout $limit "$work/$name" >> "$log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  local found
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "$name: FAIL (not finished in ${limit} s)"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "$name: PASS ($states, ${took} s)"
    else
      echo "$name: FAIL (${found:-exit code $rc}, $states)"
      status=1
    fi
  elif [ $rc -ne 0 ] && echo "$found" | grep -Eq "$expect"; then
    echo "$name: planted fault caught as expected ($found, $states, ${took} s)"
  else
    echo "$name: FAIL (planted fault gave '${found:-no error}', expected /$expect/)"
    status=1
  fi
}

# variant NAME SOURCE BUG EXPECT: the model with one planted fault
variant() {
  local name=$1 source=$2 bug=$3 expect=$4
  sed "s/^  BUG: 0;/  BUG: $bug;/" "$source" > "$work/$name.m"
  check "$name" "$work/$name.m" "$expect"
}

# revision NAME SOURCE BUG EXPECT: revision B of the model, with one planted fault unless BUG is 0
revision() {
  local name=$1 source=$2 bug=$3 expect=$4
  sed -e "s/^  ECO: 0;/  ECO: 1;/" -e "s/^  BUG: 0;/  BUG: $bug;/" "$source" > "$work/$name.m"
  check "$name" "$work/$name.m" "$expect"
}

messages=$here/dcmp_messages.m
pipeline=$here/dcmp_lane_pipeline.m

check messages "$messages" pass
check lane_pipeline "$pipeline" pass
revision messages_b "$messages" 0 pass
revision lane_pipeline_b "$pipeline" 0 pass

variant messages_f_not_cleared "$messages" 1 'byte below F|drained byte'
variant messages_no_first_op_hold "$messages" 2 'byte below F|drained byte'
variant messages_drain_on_empty_lanes "$messages" 3 'drained byte'
variant messages_retry_behind_fifo "$messages" 4 'deadlock|every record is drained'
variant messages_no_rmw_interlock "$messages" 5 'read-modify-writes of one word|drained byte|byte below F'
variant messages_shared_response_port "$messages" 6 'read responses collide'
variant messages_short_frontier_delay "$messages" 7 'byte below F|drained byte'
variant messages_no_drain_wait "$messages" 8 'drained byte'

variant lane_retry_behind_fifo "$pipeline" 1 'retry held up|does not complete'
variant lane_no_rmw_interlock "$pipeline" 2 'read-modify-writes of one word|stale byte'
variant lane_short_serve_queue "$pipeline" 3 'serve queue overflow'
variant lane_late_ready "$pipeline" 4 'op FIFO overflow'
variant lane_short_report_cover "$pipeline" 5 'source bytes are final|lane holds an op|not written'
variant lane_late_frontier_clear "$pipeline" 6 'frontier that is not this record'
variant lane_ready_without_decode "$pipeline" 7 'op FIFO overflow'

revision messages_b_hold_never_released "$messages" 9 'deadlock|every record is drained'
revision messages_b_hold_stops_retries "$messages" 10 'deadlock|every record is drained'

revision lane_b_hold_never_released "$pipeline" 8 'op_ready does not follow the hold'
revision lane_b_hold_enter_early "$pipeline" 9 'op_ready does not follow the hold'
revision lane_b_hold_leave_late "$pipeline" 10 'op_ready does not follow the hold'
revision lane_b_hold_ready_late "$pipeline" 11 'op_ready does not follow the hold'
revision lane_b_serve_behind_dispatch "$pipeline" 12 'remote read waits too long'
revision lane_b_retry_not_first "$pipeline" 13 'deferred write waits during the hold'
revision lane_b_serve_masked_in_hold "$pipeline" 14 'remote read waits too long'

if [ $status -eq 0 ]; then
  echo "models: PASS"
else
  echo "models: FAIL"
fi
exit $status
