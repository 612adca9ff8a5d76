#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
out=build/scanshift
results=build/afs/results
database=
broken=

usage() { echo "usage: $0 [--break CHAIN] [DATABASE]" >&2; exit 2; }
while [ $# -gt 0 ]; do
  case "$1" in
    --break) [ $# -ge 2 ] || usage; broken=$2; shift 2 ;;
    -*) usage ;;
    *) database=$1; shift ;;
  esac
done

# DATABASE
# Without an argument the latest stage on disk is taken.
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$results/$stage.odb" ]; then
      database=$results/$stage.odb
      break
    fi
  done
fi
[ -n "$database" ] && [ -f "$database" ] || { echo "SCANSHIFT FAIL: no database ${database:-under $results}"; exit 1; }
echo "database $database"

# TOOLS AND MODELS
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "SCANSHIFT FAIL: $tool not found"; exit 1; }
done
kit_files=()
for group in AO INVBUF OA SIMPLE; do
  kit_files+=("$kit/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
kit_files+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || { echo "SCANSHIFT FAIL: $file not found"; exit 1; }
done
out=$out/$(basename "$database" .odb)${broken:+_break$broken}
rm -rf "$out"
mkdir -p "$out/cells"

# NETLIST AND CHAIN TRACE
SCANSHIFT_DB=$database SCANSHIFT_OUT=$out SCANSHIFT_BREAK=$broken \
  timeout 600 openroad -no_init -no_splash -exit -threads 1 tests/scanshift/write_netlist.tcl \
  > "$out/openroad.log" 2>&1 || trace_status=$?
grep "^scanshift:" "$out/openroad.log" || true
if [ ! -s "$out/afs_top_scan.v" ] || [ ! -f "$out/chains.txt" ]; then
  tail -20 "$out/openroad.log"
  echo "SCANSHIFT FAIL: no netlist from $database"
  exit 1
fi

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made from them.
# Flop outputs get 20 ps, because at zero delay a flop behind a clock gate or a
# tree buffer would take its neighbour's new value and the chain would lose bits.
# The gates that feed only the timing checks are dropped. Icarus skips the checks
# anyway, and the gates more than doubled the run time.
for vt in R L SL; do
  cat "${kit_files[@]}" | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
    -e '/^\s*\/\/ Additional timing gates/,/^\s*specify/{/^\s*\(and\|or\|not\|buf\|nand\|nor\|xor\|xnor\) (/d}' \
    > "$out/cells/asap7_$vt.v"
done
grep -q "buf #0.02 (QN, int_fwire_IQN)" "$out/cells/asap7_L.v" \
  || { echo "SCANSHIFT FAIL: no flop output found to delay in the kit models"; exit 1; }

# SIMULATION
plusargs=()
while read -r chain length polarity; do
  plusargs+=("+length$chain=$length" "+polarity$chain=$polarity")
done < "$out/chains.txt"
{
  echo "+timescale+1ns/1ps"
  printf '%s\n' "$out"/cells/asap7_*.v "$out/afs_top_scan.v" tests/scanshift/afs_scanshift_tb.sv
} > "$out/sources.f"
timeout 900 iverilog -g2012 -s afs_scanshift_tb -o "$out/afs_scanshift.vvp" -f "$out/sources.f" \
  > "$out/iverilog.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/iverilog.log" | tail -20; echo "SCANSHIFT FAIL: iverilog"; exit 1; }

status=0
timeout 1800 vvp -n "$out/afs_scanshift.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "SCANSHIFT FAIL: vvp exited with $status"
  exit 1
fi
if [ "${trace_status:-0}" -ne 0 ]; then
  echo "SCANSHIFT FAIL: the chain trace found faults (see $out/openroad.log)"
  exit 1
fi
grep -q "^SCANSHIFT PASS$" "$out/run.log" && ! grep -q "SCANSHIFT FAIL" "$out/run.log"
