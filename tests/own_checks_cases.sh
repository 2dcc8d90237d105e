#!/bin/bash
# Each case under tests/cases must make its check fail on the named figure.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${B:-build}
work=$(readlink -m "$build")/own_checks_cases
mkdir -p "$work"

# library lists, as make exports them to its recipes
if [ -z "${SLOW_LIBS:-}" ] || [ -z "${MACRO_LIBS:-}" ]; then
  make -s B="$build" libs || exit 1
  SLOW_LIBS=$(make -s --no-print-directory B="$build" --eval 'print-slow: ; @echo $(SLOW_LIBS)' print-slow)
  FAST_LIBS=$(make -s --no-print-directory B="$build" --eval 'print-fast: ; @echo $(FAST_LIBS)' print-fast)
  MACRO_LIBS=$(make -s --no-print-directory B="$build" --eval 'print-macro: ; @echo $(MACRO_LIBS)' print-macro)
  export SLOW_LIBS FAST_LIBS MACRO_LIBS
fi

status=0
run_case() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  if env REPORTS="$work/$name" "$@" > "$log" 2>&1; then
    echo "FAIL case $name: the check passed a bad input"
    status=1
  elif grep -E -q "$expected" "$log"; then
    echo "ok case $name: $(grep -E -m1 "$expected" "$log")"
  else
    echo "FAIL case $name: the check stopped without the expected failure"
    tail -5 "$log"
    status=1
  fi
}

run_case skew_chain '^FAIL clock skew, sbm_slice, SS: [0-9.]+ ps' \
  SIGNOFF_ROOT=tests/cases/skew_chain CORNERS=SS \
  sta -no_init -no_splash -exit scripts/clock_skew.tcl
run_case missing_top '^FAIL clock skew, hierarchy, SS: can.t run: no ' \
  SIGNOFF_ROOT=tests/cases/skew_chain CORNERS=SS \
  sta -no_init -no_splash -exit scripts/clock_skew.tcl
run_case boundary_chain '^FAIL setup, func, SS: WNS -[0-9.]+ ps' \
  SIGNOFF_ROOT=tests/cases/boundary_chain CONSTRAINTS=tests/cases/boundary_chain/constraints MODES=func CORNERS=SS \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
run_case reference_missing '^FAIL flat timing, func, SS: can.t run: ' \
  SIGNOFF_ROOT=tests/cases/boundary_chain CONSTRAINTS=tests/cases/reference_missing MODES=func CORNERS=SS \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
run_case slvt_share '^FAIL SLVT share, sbm_slice: [0-9.]+%' \
  SLICE_DB=tests/cases/slice_sparse_slvt.def TOP_DB="$build/sbm_top/place.odb" \
  openroad -exit -no_init -no_splash -threads 4 scripts/vt_share.tcl
run_case slice_utilization '^FAIL utilization, sbm_slice: [0-9.]+%' \
  SLICE_DB=tests/cases/slice_sparse_slvt.def TOP_DB="$build/sbm_top/place.odb" \
  openroad -exit -no_init -no_splash -threads 4 scripts/utilization.tcl
exit $status
