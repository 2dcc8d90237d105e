#!/bin/bash
# Usage: scripts/four_state.sh [TOP_NETLIST [SLICE_NETLIST]]
# Four-state simulation of sbm_top after each reset has been held for its minimum
# length: no control output may be X or Z. A second run applies no reset and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${B:-build}
top=$(readlink -m "${1:-$build/sbm_top/final.v}")
slice=$(readlink -m "${2:-$build/sbm_slice/final.v}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

for file in "$top" "$slice"; do
  if [ ! -f "$file" ]; then
    echo "FOUR STATE FAIL: no netlist $file"
    exit 1
  fi
done
echo "four_state: sbm_top from $top, slices from $slice"

# The RTL does not elaborate in Icarus, so the gate netlists are simulated, with
# SRAM models whose contents start unknown.
tests/scan/cell_models.sh "$work/cells.v" "$top" "$slice" || {
  echo "FOUR STATE FAIL: no cell models"
  exit 1
}
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb tests/scan/four_state_tb.sv \
  tests/scan/fakeram_256x128.v tests/scan/fakeram7_256x32.v "$work/cells.v" "$top" "$slice" \
  > "$work/build.log" 2>&1 || {
  grep -v -i warning "$work/build.log" | head -20
  echo "FOUR STATE FAIL: the bench does not build"
  exit 1
}

status=0
vvp -n "$work/four_state.vvp" | tee "$work/reset.log"
if ! grep -q '^FOUR STATE PASS' "$work/reset.log"; then
  echo "FOUR STATE FAIL: control outputs unknown after reset"
  status=1
fi

vvp -n "$work/four_state.vvp" +no_reset > "$work/no_reset.log"
if grep -q '^FOUR STATE FAIL' "$work/no_reset.log"; then
  echo "four_state: without reset the outputs are unknown and the run fails, as it must"
  grep '^FAIL' "$work/no_reset.log" | head -3
else
  echo "FOUR STATE FAIL: the run without reset did not fail"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "FOUR STATE PASS"
fi
exit $status
