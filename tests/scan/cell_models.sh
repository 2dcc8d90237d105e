#!/bin/bash
# Usage: tests/scan/cell_models.sh OUT.v NETLIST...
# Writes simulation models of the ASAP7 cells that the netlists use, from the SS
# Liberty of the three Vt flavours. The clock gate's statetable is not read, so its model
# comes from this folder, and taps and fillers become empty modules.
set -euo pipefail

out=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM

commands=()
for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz \
  "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT}_SS_nldm_220123.lib; do
  commands+=(-p "read_liberty -ignore_miss_func $lib")
done
yosys -q "${commands[@]}" -p "write_verilog -noattr $out"
cat "$here/ICGx1_ASAP7_75t_R.v" >> "$out"

defined=$(grep -o '^module [A-Za-z0-9_]*' "$out" | cut -d' ' -f2 | sort -u)
used=$(grep -ho '^ *[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' "$@" | tr -d ' ' | sort -u)
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >> "$out" ;;
    *) echo "no model for $cell" >&2; exit 1 ;;
  esac
done
