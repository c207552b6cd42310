#!/usr/bin/env bash
# ==============================================================================
# run_xcheck.sh : Four-state reset check on RTL or a netlist
# ==============================================================================

# Usage: run_xcheck.sh BUILD_DIR SOURCE...
#
# SOURCE is the RTL in design.json order or one gate-level netlist. Kit cells
# come from the sky130_fd_sc_hd functional models with a unit delay on every
# flip-flop, and the SRAM macros from xcheck_sram.v, because the kit's own
# SRAM models do not compile in Icarus.
#
# The check was shown to fail on a copy of the RTL in which east_servo_level
# loses its reset ('make xcheck-selftest' repeats this): the run stops with
# "XCHECK FAIL: east_servo_level[0] is x at servo_clk edge 3 after release (428.10 ns)".

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 BUILD_DIR SOURCE..." >&2
    exit 2
fi

build_dir=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$here/xcheck_tb.sv" "$here/xcheck_sram.v" "$cell_dir/primitives.v" \
            "$cell_dir/sky130_fd_sc_hd.v" "$@"; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: $file is missing" >&2
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$build_dir"
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s xcheck_tb \
    -o "$build_dir/xcheck.vvp" \
    "$here/xcheck_tb.sv" "$here/xcheck_sram.v" "$@" \
    "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" \
    > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; echo "XCHECK FAIL: build"; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Unknown inputs before reset, then random ones
status=0
for run in "x 1" "random 2"; do
    set -- $run
    log=$build_dir/inputs_$1_seed_$2.log
    timeout 900 vvp -n "$build_dir/xcheck.vvp" "+inputs=$1" "+seed=$2" > "$log" 2>&1 || true
    if [ "$(grep -c '^XCHECK PASS$' "$log")" = 1 ] && ! grep -q 'XCHECK FAIL' "$log"; then
        echo "xcheck: inputs=$1 seed=$2 passed ($(grep -m1 'beam words' "$log" | sed 's/^XCHECK: //'))"
    else
        grep 'XCHECK FAIL' "$log" | sed "s/^/xcheck: inputs=$1 seed=$2: /" || true
        grep -q 'XCHECK FAIL' "$log" || { tail -5 "$log"; echo "xcheck: inputs=$1 seed=$2: no verdict"; }
        status=1
    fi
done

exit $status
