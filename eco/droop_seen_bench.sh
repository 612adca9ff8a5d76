#!/usr/bin/env bash
# Runs the patched bench's sensor run on the RTL in the folder given (rtl for
# release 1.1, build/droop_seen/src/rtl for the ECO) and prints its last lines.
# The exit status is the run's: 0 on BENCH PASS.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:?usage: eco/droop_seen_bench.sh RTL_FOLDER}
src=build/droop_seen/src
[ -f "$src/applied" ] || { echo "no patched copy: run make eco-src"; exit 1; }
out=build/droop_seen/bench/$(echo "$rtl" | tr '/' '_')
mkdir -p "$out"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
for file in "${files[@]}"; do
    [ "$(basename "$file")" = td_sensor.sv ] && continue
    sources+=("$rtl/$(basename "$file")")
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module afs_tb -Mdir "$out" tests/unit/labeler/ICGx1_ASAP7_75t_R.sv "$src"/tb/models/*.v \
    "$src/tb/afs_tb_pkg.sv" "$src/tb/models/td_sensor_model.sv" "${sources[@]}" "$src/tb/afs_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }

"$out/Vafs_tb" +test=sensor +cases="$src/tests/cases/" +period_ns=1.111 > "$out/sensor.log" 2>&1
grep -m 3 -E 'ERROR|FAIL' "$out/sensor.log"
grep -E '^BENCH (PASS|FAIL)' "$out/sensor.log"
grep -q '^BENCH PASS$' "$out/sensor.log" && ! grep -q -E 'BENCH FAIL|ERROR' "$out/sensor.log"
