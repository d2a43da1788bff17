#!/usr/bin/env bash
# ==============================================================================
# run.sh  Runs of the extra testbench concentrator_extra_tb on the RTL
# ==============================================================================
# Usage: tests/extra/run.sh
# The files and runs are those of the [[extra_bench]] entry of
# signoff/concentrator.toml whose top is concentrator_extra_tb. Prints EXTRA
# PASS or EXTRA FAIL for each run and exits 1 if any run fails or if the
# bench cannot be read or built.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/extra
rm -rf "$out" && mkdir -p "$out"

entry=$(python3 - <<'PY'
import json, sys, tomllib
with open("signoff/concentrator.toml", "rb") as f:
    config = tomllib.load(f)
found = [b for b in config.get("extra_bench", []) if b.get("top") == "concentrator_extra_tb"]
if len(found) != 1 or not found[0].get("files") or not found[0].get("plusargs"):
    sys.exit("no single [[extra_bench]] entry with top concentrator_extra_tb, files and plusargs")
print(json.dumps(found[0]))
PY
) || { echo "EXTRA FAIL: signoff/concentrator.toml holds no usable concentrator_extra_tb entry"; exit 1; }

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench  < <(python3 -c 'import json, sys; print("\n".join(json.loads(sys.argv[1])["files"]))' "$entry")
mapfile -t runs   < <(python3 -c 'import json, sys; print("\n".join(json.loads(sys.argv[1])["plusargs"]))' "$entry")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module concentrator_extra_tb -o bench \
    -Imodel -Itb -Irtl tests/probes/clock_gate_cell.v \
    model/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "${design[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  && make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 || {
    echo "EXTRA FAIL: build failed, see $out/build.log"
    exit 1
}

status=0
for run in "${runs[@]}"; do
    log="$out/run.$(echo "$run" | tr -c 'a-z0-9_\n' '_').log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=13.333 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
        echo "EXTRA PASS  $run"
    else
        echo "EXTRA FAIL  $run, see $log"
        grep -m 5 "ERROR" "$log" || tail -n 5 "$log"
        status=1
    fi
done
exit $status
