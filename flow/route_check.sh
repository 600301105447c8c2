#!/bin/bash
# Route check of a routed stage and at most three repairs, each in an OpenROAD session of its own
# (flow/route_check.tcl, flow/route_repair.tcl). The check writes the stage's database only when it finds
# no violation.
# Usage: flow/route_check.sh STAGE OPENROAD-COMMAND...
set -o pipefail
stage=$1
shift
dir=$BUILD_DIR/$stage
for pass in 1 2 3 4; do
  ROUTE_STAGE=$stage ROUTE_PASS=$pass "$@" flow/route_check.tcl 2>&1 | tee "$dir/route_check_$pass.log" || exit 1
  if [ -e "$dir/dargaville_me.odb" ]; then
    exit 0
  fi
  if [ "$pass" -eq 4 ]; then
    echo "$stage: violations left after three repairs"
    exit 1
  fi
  ROUTE_STAGE=$stage ROUTE_PASS=$pass "$@" flow/route_repair.tcl 2>&1 | tee "$dir/route_repair_$pass.log" || exit 1
done
