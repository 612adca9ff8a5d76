#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

root=$PWD
out=build/proofs
rtl=$root/rtl
seconds=900

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--rtl DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "PROOF FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out"
out=$(realpath "$out")
mapfile -t names < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
for name in "${names[@]}"; do
  sources+=("$rtl/$(basename "$name")")
done
models=(tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v)
for file in "${sources[@]}" "${models[@]}" tests/proofs/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# COPIES WITHOUT A RESET
# Each copy drops one register's reset and nothing else. A pattern that is no longer in the
# RTL stops the proofs here.
mkdir -p "$out/src"
python3 - "$rtl" "$out/src" <<'EOF' || fail "the copies without a reset could not be made"
import sys

rtl, out = sys.argv[1:]
cuts = {
    'afs_stats': [(
        "    if (rst) begin\n"
        "      update_valid <= 1'b0;\n"
        "    end else begin\n"
        "      update_valid <= request_valid;\n"
        "    end\n",
        "    update_valid <= request_valid;\n")],
    'afs_rowbuf': [(
        "      bitmap_capture <= 1'b0;\n", ""), (
        "      bitmap_capture <= bitmap_read_pending;\n"
        "    end\n"
        "  end\n",
        "    end\n"
        "    bitmap_capture <= bitmap_read_pending;\n"
        "  end\n")],
}
for module, edits in cuts.items():
    text = open(f'{rtl}/{module}.sv').read()
    for old, new in [(f'module {module}\n', f'module {module}_mutant\n')] + edits:
        if text.count(old) != 1:
            sys.exit(f'{module}.sv: expected text not found: {old.strip()}')
        text = text.replace(old, new)
    open(f'{out}/{module}_mutant.sv', 'w').write(text)
EOF
printf 'module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);\nendmodule\n' \
  > "$out/src/icg_cell.v"

# PROOF SCRIPTS
# Macros and clock-gate cells are cut out. In the two comparisons the copy without a reset
# reads the same register-file data as the RTL, which each proof justifies by asserting that
# both copies read and write the same words.
file_list() {
  for file in "$@"; do
    echo "$file"
  done
}

write_sby() {
  local name=$1 mode=$2 engine=$3 script=$4
  shift 4
  {
    printf '[options]\nmode prove\n%s\ntimeout %s\n\n' "$mode" "$seconds"
    printf '[engines]\n%s\n\n' "$engine"
    printf '[script]\n%s\n\n' "$script"
    printf '[files]\n'
    file_list "$@"
  } > "$out/$name.sby"
}

package=$rtl/afs_pkg.sv
labeler_files=("$package" "$rtl/afs_clock_gate.sv" "$rtl/afs_rf_64x64.sv" "$rtl/afs_rf_128x64.sv"
               "$rtl/afs_rowbuf.sv" "$rtl/afs_stats.sv" "$rtl/afs_labeler.sv")

write_sby seam "depth 3" "smtbmc yices" "read_slang --top afs_seam afs_pkg.sv afs_seam.sv seam_props.sv
prep -top afs_seam" \
  "$package" "$rtl/afs_seam.sv" "$root/tests/proofs/seam_props.sv"

write_sby labeler "depth 2" "smtbmc yices" "read_verilog -lib fakeregfile_64x64.v fakeregfile_128x64.v icg_cell.v
read_slang --top afs_labeler $(for file in "${labeler_files[@]}"; do printf '%s ' "$(basename "$file")"; done)labeler_props.sv
hierarchy -top afs_labeler
proc
flatten
delete t:fakeregfile_64x64 t:fakeregfile_128x64 t:ICGx1_ASAP7_75t_R
connect -set gated_clk clk
setundef -undriven -anyseq
prep -top afs_labeler" \
  "${labeler_files[@]}" "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeregfile_128x64.v" \
  "$out/src/icg_cell.v" "$root/tests/proofs/labeler_props.sv"

write_sby top "" "abc pdr" "read_verilog -lib fakeregfile_64x64.v fakeregfile_128x64.v fakeram_256x128.v icg_cell.v
read_slang --best-effort-hierarchy --top afs_top $(for file in "${sources[@]}"; do printf '%s ' "$(basename "$file")"; done)top_props.sv
hierarchy -top afs_top
delete t:afs_input\$* t:afs_labeler\$* t:afs_seam\$* t:afs_divide\$* t:afs_tracker\$* t:afs_sensor_sync\$* t:td_sensor\$* t:td_sensor
hierarchy -top afs_top
proc
flatten
delete t:fakeram_256x128
setundef -undriven -anyseq
prep -top afs_top" \
  "${sources[@]}" "$root/tests/proofs/top_props.sv" "$out/src/icg_cell.v" \
  "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeregfile_128x64.v" "$root/tb/models/fakeram_256x128.v"

write_sby stats "" "abc pdr" "read_verilog -lib fakeregfile_64x64.v
read_slang --top afs_stats_miter afs_pkg.sv afs_rf_64x64.sv afs_stats.sv afs_stats_mutant.sv stats_miter.sv
hierarchy -top afs_stats_miter
proc
flatten
delete t:fakeregfile_64x64
connect -set u_mutant.read_word u_gold.read_word
setundef -undriven -anyseq
prep -top afs_stats_miter" \
  "$package" "$rtl/afs_rf_64x64.sv" "$rtl/afs_stats.sv" "$out/src/afs_stats_mutant.sv" \
  "$root/tests/proofs/stats_miter.sv" "$root/tb/models/fakeregfile_64x64.v"

write_sby rowbuf "" "abc pdr" "read_verilog -lib fakeregfile_128x64.v
read_slang --top afs_rowbuf_miter afs_pkg.sv afs_rf_128x64.sv afs_rowbuf.sv afs_rowbuf_mutant.sv rowbuf_miter.sv
hierarchy -top afs_rowbuf_miter
proc
flatten
delete t:fakeregfile_128x64
connect -set u_mutant.read_data u_gold.read_data
setundef -undriven -anyseq
prep -top afs_rowbuf_miter" \
  "$package" "$rtl/afs_rf_128x64.sv" "$rtl/afs_rowbuf.sv" "$out/src/afs_rowbuf_mutant.sv" \
  "$root/tests/proofs/rowbuf_miter.sv" "$root/tb/models/fakeregfile_128x64.v"

# PROOFS
# A proof passes only when sby proves it. A failure, an undecided induction, an error or a
# time-out fails the target.
status=0
for name in seam labeler top stats rowbuf; do
  log=$out/$name.log
  if timeout $((seconds + 60)) sby -f "$out/$name.sby" > "$log" 2>&1 && grep -q "DONE (PASS" "$log"; then
    echo "PROOF PASS $name, $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "$log" | tail -1) s"
  else
    grep -E "failed assertion|ERROR|DONE" "$log" | head -5 || true
    echo "PROOF FAIL $name: see $log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit "$status"
