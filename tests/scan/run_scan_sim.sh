#!/usr/bin/env bash
# ==============================================================================
# run_scan_sim.sh : Shift simulation through every scan chain
# ==============================================================================

# Usage: run_scan_sim.sh BUILD_DIR NETLIST [CHAINS_FILE]
#
# CHAINS_FILE holds one line "chain_index length" for each of the 8 chains,
# and lines starting with # are comments. Without it the lengths are only
# found by the simulation and printed.

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 BUILD_DIR NETLIST [CHAINS_FILE]" >&2
    exit 2
fi

build_dir=$1
netlist=$2
chains_file=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
liberty=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
jobs=${THREADS:-4}

for file in "$netlist" "$liberty" "$here/scan_tb.sv" "$here/scan_cells.v"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FAIL: $file is missing" >&2
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

lengths=()
if [ -n "$chains_file" ] && [ -f "$chains_file" ]; then
    if ! awk '
        /^[[:space:]]*(#|$)/ { next }
        NF != 2 || $1 !~ /^[0-7]$/ || $2 !~ /^[1-9][0-9]*$/ {
            printf "SCAN FAIL: %s line %d is not \"chain_index length\": %s\n", FILENAME, FNR, $0; bad = 1; next
        }
        $1 in seen { printf "SCAN FAIL: %s lists chain %s twice\n", FILENAME, $1; bad = 1 }
        { seen[$1] = $2 }
        END {
            for (chain = 0; chain < 8; chain++)
                if (!(chain in seen)) { printf "SCAN FAIL: %s has no chain %d\n", FILENAME, chain; bad = 1 }
            exit bad
        }' "$chains_file"; then
        exit 1
    fi
    while read -r chain length; do
        lengths+=("+length$chain=$length")
    done < <(grep -Ev '^[[:space:]]*(#|$)' "$chains_file")
else
    echo "scan-sim: note: no chain file${chains_file:+ at $chains_file}, the lengths are found by the simulation alone"
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Liberty functions give every cell but the clock gates, which scan_cells.v
# adds together with stubs of the SRAM macros.
mkdir -p "$build_dir"
yosys -q -l "$build_dir/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build_dir/cells.v"

# Fill and tap cells that Liberty lacks get empty modules
{ grep -oE '^[[:space:]]*sky130_(fd|ef)_sc_hd__(fill|tapvpwrvgnd|decap)_[0-9]+ ' "$netlist" || true; } | sort -u |
    while read -r cell; do
        grep -q "^module $cell(" "$build_dir/cells.v" || echo "module $cell; endmodule"
    done > "$build_dir/physical.v"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

rm -rf "$build_dir/obj"
timeout 1200 verilator --binary --timing -j "$jobs" --top-module scan_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$build_dir/obj" \
    "$here/scan_tb.sv" "$here/scan_cells.v" "$build_dir/cells.v" "$build_dir/physical.v" "$netlist" \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; echo "SCAN FAIL: build"; exit 1; }

log=$build_dir/scan_sim.log
timeout 600 "$build_dir/obj/Vscan_tb" "${lengths[@]}" > "$log" 2>&1 || true
grep '^SCAN' "$log" || true
if [ "$(grep -c '^SCAN PASS$' "$log")" = 1 ] && ! grep -q '^SCAN FAIL' "$log"; then
    exit 0
fi
grep -q '^SCAN' "$log" || { tail -5 "$log"; echo "SCAN FAIL: no verdict"; }
exit 1
