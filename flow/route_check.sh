#!/bin/bash
# Route check of a routed stage and at most three repairs, each in an OpenROAD session of its own
# (flow/route_check.tcl, flow/route_repair.tcl). The check writes the stage's database only when it finds
# no violation.
# Usage: flow/route_check.sh STAGE OPENROAD-COMMAND...
set -o pipefail
stage=$1
shift
dir=$BUILD_DIR/$stage
# A check that stops on a pin without access point (DRT-1231) judged nothing. Its repair takes up the
# nets of the pins that the check's log names and routes them again, and counts as one of the three.
for pass in 1 2 3 4; do
  log=$dir/route_check_$pass.log
  access=()
  if ! ROUTE_STAGE=$stage ROUTE_PASS=$pass "$@" flow/route_check.tcl 2>&1 | tee "$log"; then
    if ! grep -q 'DRT-1231\] Pin .* does not have access point' "$log"; then
      exit 1
    fi
    echo "$stage: route check $pass stopped on a pin without access point"
    access=(ROUTE_ACCESS_LOG="$log")
  elif [ -e "$dir/dargaville_me.odb" ]; then
    exit 0
  fi
  if [ "$pass" -eq 4 ]; then
    echo "$stage: violations left after three repairs"
    exit 1
  fi
  # A repair that itself stops on a pin without access point (DRT-1231) runs again with that pin's net
  # taken up too, at most three times; each attempt keeps its own log.
  for attempt in 1 2 3; do
    repair_log=$dir/route_repair_$pass.log
    [ "$attempt" -gt 1 ] && repair_log=$dir/route_repair_${pass}_$attempt.log
    if env ROUTE_STAGE=$stage ROUTE_PASS=$pass "${access[@]}" "$@" flow/route_repair.tcl 2>&1 | tee "$repair_log"; then
      break
    fi
    if [ "$attempt" -eq 3 ] || ! grep -q 'DRT-1231\] Pin .* does not have access point' "$repair_log"; then
      exit 1
    fi
    echo "$stage: repair $pass stopped on a pin without access point, attempt $attempt"
    cat "$log" "$repair_log" >> "$dir/route_access_$pass.log"
    access=(ROUTE_ACCESS_LOG="$dir/route_access_$pass.log")
  done
done
