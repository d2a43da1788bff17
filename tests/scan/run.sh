#!/usr/bin/env bash
# ==============================================================================
# run.sh  Scan shift simulation of a stitched netlist in Icarus
# ==============================================================================
# Usage: tests/scan/run.sh NETLIST.v CHAINS.txt
# CHAINS.txt holds a line for each chain: index, registers, lockup latches and
# last register, as tests/scan/stitch.tcl writes it.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
    echo "usage: tests/scan/run.sh NETLIST.v CHAINS.txt"
    exit 2
fi
netlist=$1
chains=$2
out=$(dirname "$netlist")/shift
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

lengths=()
while read -r chain length latches last; do
    lengths+=("+length$chain=$length")
done < "$chains"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/shift.vvp" -s shift_tb \
    tests/scan/shift_tb.v "$netlist" \
    model/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 || {
    echo "SCAN SHIFT FAIL: build failed, see $out/build.log"
    exit 1
}

timeout 3600 vvp -n "$out/shift.vvp" "${lengths[@]}" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log" || {
    grep -q "^SCAN SHIFT" "$out/run.log" || echo "SCAN SHIFT FAIL: no verdict, see $out/run.log"
    exit 1
}
