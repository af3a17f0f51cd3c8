#!/bin/bash
# ============================================================================
# pnr.sh  place and route of one seed, with its summary
# ============================================================================
# pnr.sh NETLIST LPF SEED OUTPUT_DIR [ROUTER [THREADS]]
set -uo pipefail

netlist=$1
lpf=$2
seed=$3
out=$4
router=${5:-router1}
threads=${6:-1}
flow=$(dirname "$0")
"$flow/../mk/build_guard.sh" "$out" || exit 1
mkdir -p "$out"
rm -f "$out/qrd_top.config" "$out/qrd_top.bit" "$out/summary.txt"

# ---- place and route -------------------------------------------------------
rm -f "$out/pnr.log" "$out/times.txt"
started=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf "$lpf" --seed "$seed" --placer static \
    --pre-place "$flow/anchors.py" \
    --router "$router" --threads "$threads" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/qrd_top.config" \
    --log "$out/pnr.log" -q > /dev/null 2>&1 &
pid=$!

# The log is watched for the start of routing, which splits the wall time
# into packing and placement, and routing (to within the 10 s poll).
routing=""
while kill -0 "$pid" 2> /dev/null; do
    if [ -z "$routing" ] && grep -q "^Info: Routing globals" "$out/pnr.log" 2> /dev/null; then
        routing=$(date +%s)
    fi
    sleep 10
done
wait "$pid"
echo "nextpnr exit status $?" > "$out/status.txt"
finished=$(date +%s)
if [ -z "$routing" ] && grep -q "^Info: Routing globals" "$out/pnr.log" 2> /dev/null; then
    routing=$finished
fi
{
    echo "place $(( ${routing:-$finished} - started ))"
    if [ -n "$routing" ]; then
        echo "route $(( finished - routing ))"
    else
        echo "route -"
    fi
} > "$out/times.txt"

# ---- bitstream -------------------------------------------------------------
if [ -s "$out/qrd_top.config" ]; then
    ecppack --compress "$out/qrd_top.config" "$out/qrd_top.bit.tmp" > "$out/ecppack.log" 2>&1 \
        && mv "$out/qrd_top.bit.tmp" "$out/qrd_top.bit"
fi

# ---- reports ---------------------------------------------------------------
python3 "$flow/report.py" --log "$out/pnr.log" --report "$out/report.json" \
    --lpf "$lpf" --seed "$seed" --bitstream "$out/qrd_top.bit" \
    --times "$out/times.txt" --routed "$out/routed.json" \
    --summary "$out/summary.txt" > /dev/null
result=$?
if [ -f "$out/routed.json" ]; then
    python3 "$flow/placement.py" "$out/routed.json" "$out/placement.png" > /dev/null
fi
exit $result
