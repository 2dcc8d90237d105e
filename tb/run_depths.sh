#!/bin/bash
# Workload run with the bank queues at both ends of the accepted QUEUE_DEPTH
# range. QUEUE_DEPTH is a package constant, so each depth is built from a
# copy of the package.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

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

status=0
for depth in ${DEPTHS:-2 6}; do
  mkdir -p "$work/$depth"
  sed -E "s/(localparam int QUEUE_DEPTH = )[0-9]+;/\1$depth;/" rtl/sbm_pkg.sv > "$work/$depth/sbm_pkg.sv"
  if ! grep -q "QUEUE_DEPTH = $depth;" "$work/$depth/sbm_pkg.sv"; then
    echo "QUEUE_DEPTH $depth: the package holds no QUEUE_DEPTH to change"
    exit 1
  fi
  files=()
  for source in "${sources[@]}"; do
    if [ "$source" = "rtl/sbm_pkg.sv" ]; then
      files+=("$work/$depth/sbm_pkg.sv")
    else
      files+=("$source")
    fi
  done

  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -Itb \
      --Mdir "$work/$depth/obj" --top-module sbm_tb -o sim "$work/clock_gate.sv" "${files[@]}" \
      > "$work/$depth/build.log" 2>&1; then
    grep -E "%Error" "$work/$depth/build.log" | head -20
    echo "QUEUE_DEPTH $depth: build failed"
    status=1
    continue
  fi

  "$work/$depth/obj/sim" +test=workload +period_ns=0.943 > "$work/$depth/run.log" 2>&1 || true
  grep -E "^(FIGURE|ERROR|window)" "$work/$depth/run.log" || true
  last=$(grep -v -E '^- |^$' "$work/$depth/run.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$work/$depth/run.log"; then
    echo "QUEUE_DEPTH $depth: BENCH PASS"
  else
    echo "QUEUE_DEPTH $depth: BENCH FAIL"
    status=1
  fi
done
exit $status
