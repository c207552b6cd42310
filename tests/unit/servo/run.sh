#!/bin/sh
# Builds and runs the servo interface and monopulse unit testbenches
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/malawi_bf/servo}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
HERE=$ROOT/tests/unit/servo
mkdir -p "$BUILD"

# Servo interface, both clocks and both resets
iverilog -g2012 -o "$BUILD/tb_servo_if" -s tb_servo_if \
  "$ROOT/rtl/bf_sync.sv" \
  "$ROOT/rtl/bf_reset_sync.sv" \
  "$ROOT/rtl/bf_servo_if.sv" \
  "$HERE/tb_servo_if.sv"
vvp -n "$BUILD/tb_servo_if" > "$BUILD/tb_servo_if.log" 2>&1
cat "$BUILD/tb_servo_if.log"
grep -q "^PASS tb_servo_if" "$BUILD/tb_servo_if.log"

# Monopulse unit, with the kit's clock gate model
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$BUILD/tb_monopulse" -s tb_monopulse \
  "$CELLS/primitives.v" \
  "$CELLS/sky130_fd_sc_hd.v" \
  "$ROOT/rtl/bf_clock_gate.sv" \
  "$ROOT/rtl/bf_monopulse.sv" \
  "$HERE/tb_monopulse.sv"
vvp -n "$BUILD/tb_monopulse" > "$BUILD/tb_monopulse.log" 2>&1
cat "$BUILD/tb_monopulse.log"
grep -q "^PASS tb_monopulse" "$BUILD/tb_monopulse.log"
