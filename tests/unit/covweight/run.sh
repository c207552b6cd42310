#!/bin/sh
# Builds and runs the covariance engine and weight controller testbenches
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/malawi_bf/covweight}
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
HERE=$ROOT/tests/unit/covweight
mkdir -p "$BUILD"

run_bench() {
  top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$BUILD/$top" -o "$top" \
    "$HERE/clock_gate_cell.sv" "$@" "$ROOT/rtl/bf_clock_gate.sv" "$HERE/$top.sv" \
    > "$BUILD/$top.build.log" 2>&1 || { cat "$BUILD/$top.build.log"; exit 1; }
  "$BUILD/$top/$top" > "$BUILD/$top.log" 2>&1 || true
  grep -v -e Reading -e Writing "$BUILD/$top.log"
  grep -q "^PASS $top" "$BUILD/$top.log" || exit 1
  if grep -q WARNING "$BUILD/$top.log"; then
    echo "FAIL $top: SRAM port conflict"
    exit 1
  fi
}

run_bench covariance_tb \
  "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$ROOT/rtl/bf_sram_512x32.sv" \
  "$ROOT/rtl/bf_covariance.sv"

run_bench weight_ctrl_tb \
  "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$ROOT/rtl/bf_sram_256x32.sv" \
  "$ROOT/rtl/bf_sram_512x32.sv" \
  "$ROOT/rtl/bf_weight_ctrl.sv"
