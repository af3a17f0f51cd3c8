#!/bin/bash
# ============================================================================
# synth.sh  whole-image synthesis for the LFE5U-85F
# ============================================================================
# synth.sh OUTPUT_DIR TOP FILE...
set -euo pipefail

out=$1
top=$2
shift 2
mkdir -p "$out"
export TMPDIR=/tmp

# ---- synthesis -------------------------------------------------------------
# -nowidelut keeps wide functions in LUT4s, which gives the placer less wire.
# -cmp2softlogic maps comparisons with a constant to LUTs, which takes fewer
# slice sites than a carry chain.
if ! yosys -q -l "$out/synth.log" -p "
        read_verilog $*;
        synth_ecp5 -nowidelut -cmp2softlogic -top $top -json $out/$top.json;
        tee -o $out/stat.txt stat" 2> /dev/null; then
    grep -m 5 -i "error" "$out/synth.log" >&2
    exit 1
fi
