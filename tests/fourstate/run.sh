#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
out=build/fourstate
plusargs=()

case "${1:-}" in
  "") ;;
  --no-reset) plusargs+=(+no_reset) ;;
  *) echo "usage: $0 [--no-reset]" >&2; exit 2 ;;
esac

# TOOLS AND INPUTS
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "FOURSTATE FAIL: $tool not found"; exit 1; }
done
for file in "$kit_cells" "$kit_liberty" design.json tb/afs_tb_pkg.sv tb/models/td_sensor_model.sv; do
  [ -f "$file" ] || { echo "FOURSTATE FAIL: $file not found"; exit 1; }
done
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# PLAIN VERILOG
# Icarus 13 rejects the named struct patterns in rtl/ (afs_stats.sv), so the RTL
# is elaborated by Yosys's slang frontend and written back after proc alone. The
# registers come out as plain regs with no initial value and start at X. The
# macros and the clock gate stay black boxes here and get their models below.
cat > "$out/plain.ys" <<EOF
read_liberty -lib $kit_liberty
read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
read_slang --top afs_top ${rtl[*]}
hierarchy -top afs_top
proc
opt_clean
write_verilog -noattr $out/afs_top_plain.v
EOF
timeout 300 yosys -q -l "$out/yosys.log" "$out/plain.ys" >/dev/null \
  || { echo "FOURSTATE FAIL: yosys did not write the plain netlist (see $out/yosys.log)"; exit 1; }
if grep -qE '^\s*initial\b|^\s*reg\b[^;]*=' "$out/afs_top_plain.v"; then
  echo "FOURSTATE FAIL: the plain netlist gives registers an initial value"
  exit 1
fi

# SIMULATION
# The package and the sensor model have no timescale of their own, and under
# Icarus's default of 1 s the sensor's picosecond waits become zero-time loops.
# The kit's clock gate model has specify paths that Icarus skips with a warning.
{
  echo "+timescale+1ns/1ps"
  printf '%s\n' tb/afs_tb_pkg.sv tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v \
    tb/models/fakeregfile_64x64.v tb/models/td_sensor_model.sv "$kit_cells" \
    "$out/afs_top_plain.v" tests/fourstate/afs_fourstate_tb.sv
} > "$out/sources.f"
timeout 300 iverilog -g2012 -s afs_fourstate_tb -o "$out/afs_fourstate.vvp" -f "$out/sources.f" \
  > "$out/iverilog.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/iverilog.log" | tail -20; echo "FOURSTATE FAIL: iverilog"; exit 1; }

status=0
timeout 300 vvp -n "$out/afs_fourstate.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp exited with $status"
  exit 1
fi
grep -q "^FOURSTATE PASS$" "$out/run.log" && ! grep -q "FOURSTATE FAIL" "$out/run.log"
