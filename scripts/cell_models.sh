#!/usr/bin/env bash
# Usage: cell_models.sh KIT_MODEL_DIR OUT_DIR
set -euo pipefail
kit=$1
out=$2
files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v"
for file in $files; do
    [ -f "$kit/$file" ] || { echo "cell_models: missing $kit/$file" >&2; exit 1; }
done
mkdir -p "$out"

# One copy per threshold flavour
# The kit has RVT models only. The LVT and SLVT copies rename the cells and
# the shared UDPs, so that all three load together. Flop and latch outputs
# get 50 ps, since the models have no delay of their own: a flop behind a
# clock gate or a clock buffer could otherwise take its neighbour's new value
# on the same edge, depending on the simulator's event order.
for flavour in R L SL; do
    rename=""
    if [ "$flavour" != R ]; then
        rename="s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g; s/altos_/altos_${flavour}_/g;"
    fi
    {
        echo "// Run-time copy of the ASAP7 cell models, ${flavour} flavour, by scripts/cell_models.sh"
        for file in $files; do
            sed -e "$rename" \
                -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/' \
                -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
                "$kit/$file"
        done
    } > "$out/cells_${flavour}.v.tmp"
    mv "$out/cells_${flavour}.v.tmp" "$out/cells_${flavour}.v"
done

# Every flop and latch delayed
flops=$(grep -cE '^module (S?DFF|SDF)' "$out/cells_R.v")
latches=$(grep -cE '^module D[HL]Lx' "$out/cells_R.v")
delayed=$(grep -cE 'buf #0.05 \(QN?, int_fwire_IQN?\)' "$out/cells_R.v")
if [ "$delayed" -ne $((flops + latches)) ]; then
    echo "cell_models: $delayed delayed outputs for $flops flops and $latches latches" >&2
    exit 1
fi
