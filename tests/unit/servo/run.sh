#!/bin/sh
# ============================================================================
# run.sh : Builds and runs the servo and monopulse unit testbenches
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/malawi_bf/servo}
RTL=${RTL:-$ROOT/rtl}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
HERE=$ROOT/tests/unit/servo
mkdir -p "$BUILD"

# Every bench runs, and the script fails at the end if any of them failed
verdict=0

# Servo interface, both clocks and both resets
iverilog -g2012 -o "$BUILD/tb_servo_if" -s tb_servo_if \
  "$RTL/bf_sync.sv" \
  "$RTL/bf_reset_sync.sv" \
  "$RTL/bf_servo_if.sv" \
  "$HERE/tb_servo_if.sv"
vvp -n "$BUILD/tb_servo_if" > "$BUILD/tb_servo_if.log" 2>&1 || true
cat "$BUILD/tb_servo_if.log"
grep -q "^PASS tb_servo_if" "$BUILD/tb_servo_if.log" || verdict=1

# Monopulse unit, with the kit's clock gate model
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$BUILD/tb_monopulse" -s tb_monopulse \
  "$CELLS/primitives.v" \
  "$CELLS/sky130_fd_sc_hd.v" \
  "$RTL/bf_clock_gate.sv" \
  "$RTL/bf_monopulse.sv" \
  "$HERE/tb_monopulse.sv"
vvp -n "$BUILD/tb_monopulse" > "$BUILD/tb_monopulse.log" 2>&1 || true
cat "$BUILD/tb_monopulse.log"
grep -q "^PASS tb_monopulse" "$BUILD/tb_monopulse.log" || verdict=1

# ============================================================================
# Reset crossings at the top level
# ============================================================================

# The kit SRAM models declare their array after its first use, which Icarus
# rejects, and print every access unless VERBOSE is 0. The copies move the
# declaration up and silence them.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\(  parameter T_HOLD.*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
      "$MACROS/$macro.v" > "$BUILD/$macro.v"
done

# Every design file but the two synchronizers, which the clear models replace
DESIGN=$(cd "$ROOT" && python3 -c '
import json, os
for name in json.load(open("design.json"))["files"]:
    if os.path.basename(name) not in ("bf_sync.sv", "bf_reset_sync.sv"):
        print(os.path.basename(name))')

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$BUILD/reset_crossing_tb" -s reset_crossing_tb \
  "$HERE/clear_delay_pkg.sv" \
  "$HERE/sync_delay.sv" \
  "$HERE/reset_sync_delay.sv" \
  "$HERE/reset_crossing_tb.sv" \
  "$CELLS/primitives.v" \
  "$CELLS/sky130_fd_sc_hd.v" \
  "$BUILD/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$BUILD/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $(for name in $DESIGN; do echo "$RTL/$name"; done) \
  > "$BUILD/reset_crossing_tb.build.log" 2>&1 || { cat "$BUILD/reset_crossing_tb.build.log"; exit 1; }

# Each run is one clear seed, a late resolution chance and one group of cases,
# and two queues run side by side. Seeds 2 and 7 clear the end of each crossing
# in the reset's own domain before the far end, and seed 1 after it
# (+show_delays lists every delay). The checks were shown to fail on a copy of
# the bench with one bit of the expected beam of direction 21 inverted ("core
# shows no known direction") and with the expected azimuth raised by one
# ("report that was not made").
crossing_run() {
  vvp -n "$BUILD/reset_crossing_tb" "+clear_seed=$1" "+late_percent=$2" "+cases=$3" \
    > "$BUILD/reset_crossing_$1_$3.log" 2>&1 || true
}

( crossing_run 1 0 report;  crossing_run 2 0 report;  crossing_run 1 0 direction ) &
( crossing_run 7 25 report; crossing_run 2 0 direction; crossing_run 7 25 direction ) &
wait

for run in 1_direction 2_direction 7_direction 1_report 2_report 7_report; do
  log=$BUILD/reset_crossing_$run.log
  grep -v -e '^VCD' -e '\$finish called' "$log" || true
  grep -q "^PASS reset_crossing_tb" "$log" || verdict=1
done
exit $verdict
