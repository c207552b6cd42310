#!/bin/sh
# Builds and runs the covariance engine and weight controller testbenches
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/malawi_bf/covweight}
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
HERE=$ROOT/tests/unit/covweight
mkdir -p "$BUILD"

# run_bench TOP NAME [verilator options and sources]
run_bench() {
  top=$1
  name=$2
  shift 2
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$BUILD/$name" -o "$top" \
    "$HERE/clock_gate_cell.sv" "$@" "$ROOT/rtl/bf_clock_gate.sv" "$HERE/$top.sv" \
    > "$BUILD/$name.build.log" 2>&1 || { cat "$BUILD/$name.build.log"; exit 1; }
  "$BUILD/$name/$top" > "$BUILD/$name.log" 2>&1 || true
  grep -v -e Reading -e Writing "$BUILD/$name.log"
  grep -q "^PASS $top" "$BUILD/$name.log" || exit 1
  if grep -q -e WARNING -e "Assertion failed" -e "%Error" "$BUILD/$name.log"; then
    echo "FAIL $name: SRAM port conflict or assertion"
    exit 1
  fi
}

# One port at 2 complex MACs, two ports at 4
for macs in 2 4; do
  echo "covariance_tb at COMPLEX_MACS = $macs"
  run_bench covariance_tb "covariance_tb_$macs" -GCOMPLEX_MACS=$macs \
    "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$ROOT/rtl/bf_sram_512x32.sv" \
    "$ROOT/rtl/bf_covariance.sv"
done

run_bench weight_ctrl_tb weight_ctrl_tb \
  "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$ROOT/rtl/bf_sram_256x32.sv" \
  "$ROOT/rtl/bf_sram_512x32.sv" \
  "$ROOT/rtl/bf_weight_ctrl.sv"

# The kit model prints every access unless VERBOSE is 0
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$BUILD/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Window turns at both widths
for macs in 2 4; do
  echo "turn_tb at COMPLEX_MACS = $macs"
  run_bench turn_tb "turn_tb_$macs" -GCOMPLEX_MACS=$macs \
    "$BUILD/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$ROOT/rtl/bf_sram_512x32.sv" \
    "$ROOT/rtl/bf_covariance.sv"
done
