#!/bin/bash
# Usage: scripts/scan_shift.sh [--cut] LEVEL [NETLIST [SLICE_NETLIST]]
# Shifts a pattern through every chain of a level's netlist with scan_en and
# test_mode high. With --cut the run is made on a copy with one SI pin cut, and
# passes only if the shift fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cut=0
if [ "${1:-}" = --cut ]; then
  cut=1
  shift
fi
level=${1:?usage: scan_shift.sh [--cut] LEVEL [NETLIST [SLICE_NETLIST]]}
build=${B:-build}
netlist=$(readlink -m "${2:-$build/$level/final.v}")
slice_netlist=$(readlink -m "${3:-$build/sbm_slice/final.v}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

case $level in
  sbm_slice) width=2 ;;
  sbm_top) width=11 ;;
  *) echo "scan_shift: unknown level $level"; exit 1 ;;
esac

netlists=("$netlist")
if [ "$level" = sbm_top ]; then
  netlists+=("$slice_netlist")
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: no netlist $file"
    exit 1
  fi
done

tests/scan/cell_models.sh "$work/cells.v" "$netlist" || {
  echo "SCAN SHIFT FAIL: no cell models"
  exit 1
}

# The top's slices are behavioural chains of the lengths traced in the slice netlist.
# The slice netlist would take the top's build past ten minutes, and the slice's own
# run covers its chains.
pclk=
models=()
if [ "$level" = sbm_top ]; then
  pclk=".pclk (clk),"
  slice_lengths=$(python3 tests/scan/slice_chain_model.py "$slice_netlist" "$work/sbm_slice.v") || {
    echo "SCAN SHIFT FAIL: no chain model from $slice_netlist"
    exit 1
  }
  models+=("$work/sbm_slice.v")
fi
cat > "$work/scan_dut.sv" <<DUT
module scan_dut (input logic clk, input logic [$((width - 1)):0] scan_in, output logic [$((width - 1)):0] scan_out);
  $level dut (.clk (clk), $pclk .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out));
endmodule
DUT

# Every scan flop is on a chain, so the lengths add up to the flops of the level,
# with each slice's chains counted once an instance.
expected=$(grep -c '^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* ' "$netlist" || true)
limit=$expected
if [ "$level" = sbm_top ]; then
  slices=$(grep -c '^ *sbm_slice ' "$netlist" || true)
  for length in $slice_lengths; do
    expected=$((expected + slices * length))
  done
  echo "scan_shift: $slices slices as behavioural chains of ${slice_lengths// / and } flops, traced in $slice_netlist"
fi
echo "scan_shift: $level, $expected scan flops on $width chains"

run_shift() {
  local name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
    --top-module scan_shift_tb -GCHAINS=$width -GLIMIT=$((limit + 1)) -j ${THREADS:-4} -CFLAGS -O1 \
    --Mdir "$work/$name" -o shift tests/scan/scan_shift_tb.sv "$work/scan_dut.sv" \
    "$work/cells.v" tb/sbm_tb_pkg.sv tb/models/*.sv "${models[@]}" "$@" \
    > "$work/$name.build.log" 2>&1 || { tail -20 "$work/$name.build.log"; return 2; }
  "$work/$name/shift" | tee "$work/$name.log" || return 2
  if grep -q '^SHIFT OK' "$work/$name.log" && grep -q "^SCAN_FLOPS $expected\$" "$work/$name.log"; then
    return 0
  fi
  return 1
}

if [ $cut -eq 0 ]; then
  if run_shift intact "$netlist"; then
    echo "SCAN SHIFT PASS $level: every chain shifts, $expected flops in all"
    exit 0
  fi
  echo "SCAN SHIFT FAIL $level: expected $expected flops on intact chains"
  exit 1
fi

# cut chain
# The first scan flop of the level's own netlist loses its SI net and is tied low instead.
python3 - "$netlist" "$work/cut.v" <<'CUT'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r'\n\s*SDFH\w+\s+(\S+)\s*\((?:(?!\);).)*?\.SI\(([^()]*)\)', text, re.S)
if not cell:
    sys.exit("no scan flop with an SI connection")
start, end = cell.span(2)
print(f"scan_shift: cut copy, {cell.group(1)} SI taken from {cell.group(2).strip()} and tied low")
open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
CUT
result=0
run_shift cut "$work/cut.v" || result=$?
case $result in
  0) echo "SCAN SHIFT FAIL $level: the copy with a cut chain passed"; exit 1 ;;
  1) echo "SCAN SHIFT PASS $level: the copy with a cut chain fails, as it must"; exit 0 ;;
  *) echo "SCAN SHIFT FAIL $level: the copy with a cut chain did not build or run"; exit 1 ;;
esac
