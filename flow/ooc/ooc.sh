#!/bin/bash
# ============================================================================
# ooc.sh  out-of-context timing of one module
# ============================================================================
# usage: ooc.sh MODULE OUTPUT_DIR SOURCE...

set -euo pipefail
export TMPDIR=/tmp

module=$1
output=$2
shift 2
sources=("$@")
flow_dir=$(cd "$(dirname "$0")" && pwd)
seeds=${OOC_SEEDS:-1 2 3 4}
freq=${OOC_FREQ:-67}
placer=${OOC_PLACER:-heap}
defines=${OOC_DEFINES:-}

for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "ooc: missing source $file" >&2; exit 1; }
done

# ---- key the run by its inputs ---------------------------------------------
# A run is redone only when a source, the flow, a setting or a tool changes.
key=$( {
    echo "$module|$seeds|$freq|$placer|$defines"
    yosys -V
    nextpnr-ecp5 --version 2>&1
    sha256sum "${sources[@]}" "$flow_dir/ooc.sh" "$flow_dir/ooc_report.py" | cut -d' ' -f1
} | sha256sum | cut -c1-16)
run="$output/$key"
mkdir -p "$run"
ln -sfn "$key" "$output/latest"

if [ -f "$run/summary.md" ] && [ -f "$run/status" ]; then
    cat "$run/summary.md"
    tail -n 1 "$run/status"
    exit "$(head -n 1 "$run/status")"
fi

# ---- synthesis -------------------------------------------------------------
reads=""
for file in "${sources[@]}"; do
    reads="$reads read_verilog $defines $(realpath "$file");"
done
yosys -q -l "$run/synth.log" -p "$reads
    synth_ecp5 -nowidelut -cmp2softlogic -top $module -json $run/synth.json
    tee -q -o $run/stat.json stat -json"

# ---- place and route, one process per seed ---------------------------------
pids=()
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --freq "$freq" --placer "$placer" --seed "$seed" \
        --json "$run/synth.json" --report "$run/seed$seed.json" \
        --log "$run/seed$seed.log" > /dev/null 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done

# ---- report ----------------------------------------------------------------
set +e
python3 "$flow_dir/ooc_report.py" --module "$module" --freq "$freq" \
    --stat "$run/stat.json" --seeds $seeds --run "$run" > "$run/summary.md"
status=$?
set -e
cat "$run/summary.md"

# A report that could not be read is not kept, so the next call runs again.
if [ "$status" -le 1 ]; then
    { echo "$status"; tail -n 1 "$run/summary.md"; } > "$run/status.tmp"
    mv "$run/status.tmp" "$run/status"
fi
exit "$status"
