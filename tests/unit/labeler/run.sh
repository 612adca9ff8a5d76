#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/labeler
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_labeler -Mdir "$out/obj" \
  rtl/afs_pkg.sv tests/unit/labeler/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
  rtl/afs_clock_gate.sv rtl/afs_rf_64x64.sv rtl/afs_rf_128x64.sv rtl/afs_rowbuf.sv rtl/afs_stats.sv rtl/afs_labeler.sv \
  tests/unit/labeler/tb_labeler.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vtb_labeler" "$@" | tee "$out/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
