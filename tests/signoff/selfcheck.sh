#!/bin/bash
# ============================================================================
# selfcheck.sh  each signoff check run on a faulty input
# ============================================================================
# selfcheck.sh OUT "SUBSYSTEM GATE TEST WITH A FAULTY MODEL" "WHOLE IMAGE GATE TEST WITH A FAULTY MODEL"
set -uo pipefail
export TMPDIR=/tmp

out=$1
gate_command=${2:-}
top_gate_command=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
"$here/../../mk/build_guard.sh" "$out" || exit 1
rm -rf "$out" && mkdir -p "$out"
caught=0
missed=0

# A fault is caught when the check exits non-zero and names a failure. A
# known miss keeps its reason on the MISSED line and still counts as missed.
declare -A known_miss=()

expect_failure() {
    local name=$1
    local reason=${known_miss[$1]:-}
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "MISSED $name: the check passed${reason:+, a known miss: $reason}"
        missed=$((missed + 1))
    elif ! grep -q '^FAIL' "$out/$name.log"; then
        echo "MISSED $name: the check failed without naming a failure"
        missed=$((missed + 1))
    elif grep -m 1 '^FAIL' "$out/$name.log" | grep -qE '^FAIL (iverilog|vvp|yosys|verilator)( |$)'; then
        echo "MISSED $name: the check did not run ($(grep -m 1 '^FAIL' "$out/$name.log"))"
        missed=$((missed + 1))
    else
        echo "caught $name${reason:+ (listed as a known miss)}: $(grep -m 1 '^FAIL' "$out/$name.log" | cut -c1-110)"
        caught=$((caught + 1))
    fi
}

subsystem=$(echo rtl/subsystem/*.v)

# ---- four-state run, control output ----------------------------------------
# The register clock divider loses its reset, so register_enable is unknown.
mkdir -p "$out/cells"
cp rtl/cells/fpga/*.v "$out/cells/"
sed -i "s/phase <= 1'b0;/phase <= phase;/" "$out/cells/register_clock_divider.v"
cmp -s rtl/cells/fpga/register_clock_divider.v "$out/cells/register_clock_divider.v" \
    && { echo "FAIL fault not planted in register_clock_divider.v"; exit 1; }
expect_failure reset_control_output "$here/reset_run.sh" "$out/run_control" reset_subsystem_tb \
    "$here/subsystem_unknown.txt" qrd_subsystem:dut "$subsystem $(echo $out/cells/*.v)" \
    "$here/reset_subsystem_tb.v" $subsystem "$out"/cells/*.v

# ---- four-state run, unknown state -----------------------------------------
# A datapath register is left off the list.
grep -v '^dut.engine.column_scale$' "$here/subsystem_unknown.txt" > "$out/short_list.txt"
expect_failure reset_unknown_state "$here/reset_run.sh" "$out/run_state" reset_subsystem_tb \
    "$out/short_list.txt" qrd_subsystem:dut "$subsystem $(echo rtl/cells/fpga/*.v)" \
    "$here/reset_subsystem_tb.v" $subsystem rtl/cells/fpga/*.v

# ---- four-state run, link units --------------------------------------------
# Each fault is planted in a copy of the link RTL.
link_files="lvds_rx_core.v lvds_rx_lane.v lvds_rx_train.v lvds_rx_frame.v dec8b10b.v enc8b10b.v
            link_supervisor.v link_registers.v lvds_tx_core.v async_fifo.v reset_bridge.v"
link_units="lvds_rx_core:rx_core link_supervisor:supervisor link_registers:registers lvds_tx_core:tx_core"

# $1 fault name, $2 file, $3 sed expression
plant_link_fault() {
    mkdir -p "$out/link_$1"
    for file in $link_files; do
        cp "rtl/platform/$file" "$out/link_$1/"
    done
    sed -i "$3" "$out/link_$1/$2"
    cmp -s "rtl/platform/$2" "$out/link_$1/$2" \
        && { echo "FAIL fault not planted in $2"; exit 1; }
    local rtl=""
    for file in $link_files; do
        rtl="$rtl $out/link_$1/$file"
    done
    expect_failure "$1" "$here/reset_run.sh" "$out/run_$1" reset_platform_tb \
        "$here/platform_unknown.txt" "$link_units" "${rtl# }" "$here/reset_platform_tb.v" $rtl
}

# The transmitter's shift registers lose their reset. This is a known miss.
# The serializer drives the line from the new symbols in phase 1, its first
# cycle after reset, and loads the shift registers in the same cycle, so the
# unknown never reaches an output and is gone by the end of the run.
known_miss[reset_link_units]="the serializer loads the shift registers in its first cycle after reset, so the fault does not reach an output"
plant_link_fault reset_link_units lvds_tx_core.v "s/shift\[index\] <= 16'd0;/shift[index] <= shift[index];/"

# The enable bit of LINK_CONTROL loses its reset, so link_enable is unknown
# until the first write to that register.
plant_link_fault reset_link_enable link_registers.v "s/link_enable *<= 1'b1;/link_enable <= link_enable;/"

# ---- coverage report -------------------------------------------------------
# A merged run that failed, and a coverage file that is missing.
printf 'SF:rtl/subsystem/dot_tree.v\nDA:1,1\nend_of_record\n' > "$out/small.info"
printf 'FAIL weight mismatch\n12 passed, 1 failed\n' > "$out/failed_run.log"
expect_failure coverage_failed_run python3 "$here/coverage_report.py" "$out/small.info" \
    --rtl rtl/subsystem/dot_tree.v --logs "$out/failed_run.log" --report "$out/report_run.txt"
expect_failure coverage_missing_data python3 "$here/coverage_report.py" "$out/missing.info" \
    --rtl rtl/subsystem/dot_tree.v --report "$out/report_missing.txt"
printf 'SF:rtl/subsystem/dot_tree.v\nDA:1,1\nDA:2,0\nend_of_record\n' > "$out/half.info"
expect_failure coverage_below_target python3 "$here/coverage_report.py" "$out/half.info" \
    --rtl rtl/subsystem/dot_tree.v --report "$out/report_half.txt"

# ---- gate-level smoke test -------------------------------------------------
# The netlist run with a multiplier model whose product is off by one. The
# command succeeds only when the gate test fails, and the testbench must
# name the failure.
if [ -n "$gate_command" ] && $gate_command > "$out/gate_faulty_multiplier.log" 2>&1 \
   && grep -q '^FAIL' "$out/gate_faulty_multiplier.log"; then
    echo "caught gate_faulty_multiplier: $(grep -m 1 '^FAIL' "$out/gate_faulty_multiplier.log" | cut -c1-110)"
    caught=$((caught + 1))
else
    echo "MISSED gate_faulty_multiplier: see $out/gate_faulty_multiplier.log"
    missed=$((missed + 1))
fi

# The whole image's netlist with the same multiplier fault, and with a
# rounding fault that only a product exactly halfway between two binary32
# values shows.
for fault in multiplier rounding; do
    log="$out/gate_top_faulty_$fault.log"
    if [ -n "$top_gate_command" ] && $top_gate_command SIGNOFF_TOP_FAULT=$fault > "$log" 2>&1 \
       && grep -q '^FAIL' "$log"; then
        echo "caught gate_top_faulty_$fault: $(grep -m 1 '^FAIL' "$log" | cut -c1-110)"
        caught=$((caught + 1))
    else
        echo "MISSED gate_top_faulty_$fault: see $log"
        missed=$((missed + 1))
    fi
done

echo "$caught passed, $missed failed"
exit $(( missed > 0 ))
