#!/bin/sh
# ============================================================================
# run.sh : Builds and runs the datapath unit testbench
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/malawi_bf/datapath}
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
HERE=$ROOT/tests/unit/datapath
mkdir -p "$BUILD"

for macs in 4 2; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps --top-module datapath_tb -GCOMPLEX_MACS=$macs \
    -Mdir "$BUILD/tb_$macs" -o datapath_tb \
    "$HERE/sdlclkp_model.sv" \
    "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$ROOT/rtl/bf_clock_gate.sv" \
    "$ROOT/rtl/bf_sram_256x32.sv" \
    "$ROOT/rtl/bf_input.sv" \
    "$ROOT/rtl/bf_beam_lane.sv" \
    "$ROOT/rtl/bf_beamformer.sv" \
    "$HERE/datapath_tb.sv" > "$BUILD/tb_$macs.build.log" 2>&1 || { cat "$BUILD/tb_$macs.build.log"; exit 1; }
  "$BUILD/tb_$macs/datapath_tb" > "$BUILD/tb_$macs.log" 2>&1 || { grep -v -e Reading -e Writing "$BUILD/tb_$macs.log"; exit 1; }
  grep -v -e Reading -e Writing "$BUILD/tb_$macs.log"
done
