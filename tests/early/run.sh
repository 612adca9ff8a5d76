#!/usr/bin/env bash
# The early timing view on a small block: the model that write_timing_model
# writes and the early view that flow/views/early_model.py makes from it must
# give, read for max and for min, the flat block's latest and earliest arrival
# at every output. The model alone must not (it hides the earliest), and the
# generator must refuse arrivals that leave out a clocked output.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/early}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs="$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
fail() { echo "EARLY FAIL: $*"; exit 1; }

command -v sta >/dev/null || fail "sta not found"
for library in $libs; do
  [ -f "$library" ] || fail "no $library"
done
rm -rf "$out"
mkdir -p "$out"

EARLY_LIBS="$libs" EARLY_OUT="$out" sta -no_init -no_splash -exit tests/early/block.tcl > "$out/block.log" 2>&1 \
  && [ -s "$out/early_block_SS.lib" ] && [ -s "$out/flat.txt" ] || { tail -5 "$out/block.log"; fail "flat timing of the block"; }
python3 -B flow/views/early_model.py "$out/early_block_SS.lib" "$out/arrivals.txt" "$out/early_block_SS_early.lib" \
  || fail "early view not written"

for view in early model; do
  early=$out/early_block_SS_early.lib
  [ "$view" = model ] && early=
  EARLY_MODEL="$out/early_block_SS.lib" EARLY_VIEW="$early" EARLY_ARRIVALS="$out/$view.txt" \
    sta -no_init -no_splash -exit tests/early/views.tcl > "$out/$view.log" 2>&1 \
    && [ -s "$out/$view.txt" ] || { tail -5 "$out/$view.log"; fail "timing through the views ($view)"; }
done

echo "model and early view against the flat block:"
python3 -B tests/early/compare.py "$out/flat.txt" "$out/early.txt" || fail "the views differ from the flat block"
echo "model alone against the flat block (must fail on the earliest arrivals):"
python3 -B tests/early/compare.py "$out/flat.txt" "$out/model.txt" && fail "the model alone gave the earliest arrivals"
echo "generator on tests/cases/early_bad_arrivals.txt (must fail):"
python3 -B flow/views/early_model.py "$out/early_block_SS.lib" tests/cases/early_bad_arrivals.txt "$out/bad.lib" \
  && fail "the generator accepted arrivals without q_o[0]"
[ -e "$out/bad.lib" ] && fail "the generator wrote a view from bad arrivals"
echo "EARLY PASS"
