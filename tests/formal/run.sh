#!/bin/bash
# ======================================================================
# run.sh
# Formal proofs of RTL assertions, each also run once on a mutant
# ======================================================================
#
# Runs sce_dma.sby on rtl/sce_dma.sv and requires a pass (proof by
# k-induction), then on a copy whose zero flag after a burst uses < in
# place of <= and requires a failure: if the mutant is not caught, the
# proof does not reach the assertion. sce_seq_store_index.sby then proves
# that a sequencer whose store_index bit 9 stays 0 has the outputs of
# rtl/sce_seq.sv, and must fail on a copy whose bit 0 stays 0. Work goes
# to build/formal.

set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../.." && pwd)"
WORK="$ROOT/build/formal"
rm -rf "$WORK"
mkdir -p "$WORK"

# One copy of the script for each source, with its path filled in.
make_script() {
    local source="$1" script="$2"
    sed -e "s#^\.\./\.\./rtl/#$ROOT/rtl/#" -e "s#DMA_SOURCE#$source#" "$HERE/sce_dma.sby" > "$script"
}

cp "$ROOT/rtl/sce_dma.sv" "$WORK/sce_dma_good.sv"
sed 's/write_left_zero <= (write_left <= /write_left_zero <= (write_left < /' \
    "$ROOT/rtl/sce_dma.sv" > "$WORK/sce_dma_mutant.sv"
if cmp -s "$WORK/sce_dma_good.sv" "$WORK/sce_dma_mutant.sv"; then
    echo "FORMAL FAIL: the mutation did not apply to rtl/sce_dma.sv"
    exit 1
fi

make_script "$WORK/sce_dma_good.sv" "$WORK/good.sby"
make_script "$WORK/sce_dma_mutant.sv" "$WORK/mutant.sby"

cd "$WORK"
status=0
if sby -f good.sby > good.log 2>&1 && grep -q "DONE (PASS" good.log; then
    echo "sce_dma: proof passed ($(grep -o 'successful proof.*' good.log))"
else
    echo "sce_dma: proof did not pass (build/formal/good.log):"
    tail -5 good.log
    status=1
fi
sby -f mutant.sby > mutant.log 2>&1 || true
if grep -q "DONE (FAIL" mutant.log; then
    echo "sce_dma mutant: caught ($(grep -o 'failed assertion.*' mutant.log | head -1))"
else
    echo "sce_dma mutant: not caught (build/formal/mutant.log):"
    tail -5 mutant.log
    status=1
fi

# ----------------------------------------------------------------------
# Sequencer store index
# ----------------------------------------------------------------------

# store_index_copy BIT FILE writes the sequencer renamed, with one bit of
# store_index held at 0 after reset
store_index_copy() {
    python3 - "$ROOT/rtl/sce_seq.sv" "$1" "$2" <<'PYTHON'
import sys
source, bit, target = sys.argv[1:]
text = open(source).read().replace("module sce_seq\n", "module sce_seq_mutant\n", 1)
anchor = "      if (store_data_valid && store_data_last)\n        store_active <= 1'b0;\n"
if text.count(anchor) != 1:
    sys.exit("the store_index mutation did not apply to rtl/sce_seq.sv")
open(target, "w").write(text.replace(anchor, anchor + f"      store_index[{bit}] <= 1'b0;\n"))
PYTHON
}

# The copy replaces sce_seq_mutant.sv in the script's file list
store_index_script() {
    sed -e "s#^\.\./\.\./rtl/#$ROOT/rtl/#" -e "s#MUTANT_SOURCE#$1#" \
        -e "s#^sce_seq_store_index.sv\$#sce_seq_store_index.sv $HERE/sce_seq_store_index.sv#" \
        "$HERE/sce_seq_store_index.sby" > "$2"
}

store_index_copy 9 "$WORK/sce_seq_bit9.sv" || status=1
store_index_copy 0 "$WORK/sce_seq_bit0.sv" || status=1
store_index_script "$WORK/sce_seq_bit9.sv" store_index.sby
store_index_script "$WORK/sce_seq_bit0.sv" store_index_bad.sby

if sby -f store_index.sby > store_index.log 2>&1 && grep -q "DONE (PASS" store_index.log; then
    echo "sce_seq store_index bit 9: no output changes ($(grep -o 'successful proof.*' store_index.log))"
else
    echo "sce_seq store_index bit 9: proof did not pass (build/formal/store_index.log):"
    tail -5 store_index.log
    status=1
fi
sby -f store_index_bad.sby > store_index_bad.log 2>&1 || true
if grep -q "DONE (FAIL" store_index_bad.log; then
    echo "sce_seq store_index bit 0: caught ($(grep -o 'failed assertion.*' store_index_bad.log | head -1))"
else
    echo "sce_seq store_index bit 0: not caught (build/formal/store_index_bad.log):"
    tail -5 store_index_bad.log
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "FORMAL PASS"
else
    echo "FORMAL FAIL"
fi
exit "$status"
