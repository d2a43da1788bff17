#!/usr/bin/env bash
# ==============================================================================
# run.sh  Four-state reset simulation in Icarus, RTL or netlist
# ==============================================================================
# Usage: tests/fourstate/run.sh [FILE.v ...]   (no argument: the RTL of design.json)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ $# -ge 1 ]; then
    design=("$@")
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/fourstate.vvp" -s fourstate_tb \
    tests/fourstate/fourstate_tb.v "${design[@]}" \
    model/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 || {
    echo "FOURSTATE FAIL: build failed, see $out/build.log"
    exit 1
}

timeout 1200 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
