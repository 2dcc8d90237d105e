#!/bin/bash
# Each case under tests/cases must make the floorplan check fail.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
# A case may name the failure it is built for, which must then be among those reported.
run_case() {
  local name=$1
  local expect=""
  shift
  if [[ $1 == expect=* ]]; then
    expect=${1#expect=}
    shift
  fi
  if env LEVEL=sbm_slice "$@" openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > "build/check_floorplan_$name.log" 2>&1; then
    echo "FAIL case $name: the floorplan check passed a bad input"
    status=1
  elif [ -n "$expect" ] && ! grep -q "^FAIL .*$expect" "build/check_floorplan_$name.log"; then
    echo "FAIL case $name: no failure matches '$expect'"
    status=1
  elif grep -q "^FAIL " "build/check_floorplan_$name.log"; then
    echo "ok case $name: $(grep -c '^FAIL ' "build/check_floorplan_$name.log") failures reported"
  else
    echo "FAIL case $name: the check stopped without a failure line"
    tail -5 "build/check_floorplan_$name.log"
    status=1
  fi
}

mkdir -p "$(readlink -m build)"
run_case misplaced_def CHECK_DB=tests/cases/slice_misplaced.def
run_case slice_layer CHECK_CONFIG=tests/cases/config_slice_layer.mk
run_case scan_broken CHECK_DB=tests/cases/slice_scan_broken.def
run_case scan_in_logic "expect=scan_in.0. also drives 1 functional pins" CHECK_DB=tests/cases/slice_scan_in_logic.def
exit $status
