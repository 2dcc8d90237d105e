#!/bin/bash
# Workload run at every accepted QUEUE_DEPTH. QUEUE_DEPTH is a package
# constant, so each depth is built from a copy of the package.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

depths=(${DEPTHS:-2 3 4 5 6})
jobs=4

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/sbm_top.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

# the clock gate is a kit cell, so the simulation needs a model of it
cat > "$work/clock_gate.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilate() {
  local depth=$1
  local files=()
  mkdir -p "$work/$depth"
  sed -E "s/(localparam int QUEUE_DEPTH = )[0-9]+;/\1$depth;/" rtl/sbm_pkg.sv > "$work/$depth/sbm_pkg.sv"
  if ! grep -q "QUEUE_DEPTH = $depth;" "$work/$depth/sbm_pkg.sv"; then
    echo "QUEUE_DEPTH $depth: the package holds no QUEUE_DEPTH to change" > "$work/$depth/build.log"
    return 1
  fi
  for source in "${sources[@]}"; do
    if [ "$source" = "rtl/sbm_pkg.sv" ]; then
      files+=("$work/$depth/sbm_pkg.sv")
    else
      files+=("$source")
    fi
  done
  verilator --cc --exe --main --timing --verilate-jobs 1 --build-jobs $jobs --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -Itb --Mdir "$work/$depth/obj" --top-module sbm_tb -o sim \
    "$work/clock_gate.sv" "${files[@]}" > "$work/$depth/build.log" 2>&1
}

# Verilate the depths side by side, then compile them under one make so that
# they share its four jobs.
for depth in "${depths[@]}"; do
  verilate "$depth" &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n || true
  done
done
wait || true

{
  echo "all: ${depths[*]}"
  for depth in "${depths[@]}"; do
    printf '%s:\n\t+$(MAKE) -s -C %s -f Vsbm_tb.mk > %s 2>&1\n' "$depth" "$work/$depth/obj" "$work/$depth/make.log"
  done
} > "$work/Makefile"
make -k -j $jobs -f "$work/Makefile" > /dev/null 2>&1 || true

status=0
for depth in "${depths[@]}"; do
  if [ ! -x "$work/$depth/obj/sim" ]; then
    cat "$work/$depth/build.log" "$work/$depth/make.log" 2>/dev/null | grep -E "%Error|error|QUEUE_DEPTH" | head -20
    echo "QUEUE_DEPTH $depth: build failed"
    status=1
    continue
  fi

  "$work/$depth/obj/sim" +test=workload +period_ns=0.943 > "$work/$depth/run.log" 2>&1 || true
  grep -E "^(FIGURE|ERROR|window|batch)" "$work/$depth/run.log" || true
  last=$(grep -v -E '^- |^$' "$work/$depth/run.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$work/$depth/run.log"; then
    echo "QUEUE_DEPTH $depth: BENCH PASS"
  else
    echo "QUEUE_DEPTH $depth: BENCH FAIL"
    status=1
  fi
done
exit $status
