#!/usr/bin/env bash
# ==============================================================================
# run.sh  Bench parts that watch signals inside the RTL
# ==============================================================================
# Usage: tests/probes/run.sh
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/probes
rm -rf "$out" && mkdir -p "$out"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench  < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

# The watches bind into RTL modules, so this build defines BENCH_RTL_PROBES,
# which the sign-off bench and the netlist runs leave undefined.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY +define+BENCH_RTL_PROBES --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module concentrator_tb -o bench \
    -Imodel -Itb -Irtl tests/probes/clock_gate_cell.v \
    model/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "${design[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  && make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 || {
    echo "PROBES FAIL: build failed, see $out/build.log"
    exit 1
}

status=0
for run in "+test=ports +part=orbit_length_reset +seed=11"; do
    log="$out/run.$(echo "$run" | tr -c 'a-z0-9_\n' '_').log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=13.333 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log"; then
        echo "PROBES PASS  $run"
    else
        echo "PROBES FAIL  $run, see $log"
        grep -m 5 "ERROR" "$log" || tail -n 5 "$log"
        status=1
    fi
done
exit $status
