#!/bin/bash
# ============================================================================
# reset_run.sh  four-state reset run under Icarus
# ============================================================================
# reset_run.sh OUT TESTBENCH WAIVERS "MODULE:INSTANCE ..." "RTL FILES" SOURCE...
set -uo pipefail
export TMPDIR=/tmp

out=$1
testbench=$2
waivers=$3
units=$4
rtl=$5
shift 5
here=$(cd "$(dirname "$0")" && pwd)
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

"$here/../../mk/build_guard.sh" "$out" || exit 1
rm -rf "$out" && mkdir -p "$out"
verdict() {
    echo "$1"
    echo "$2 passed, $3 failed"
    exit $(( $3 > 0 ))
}

# ---- state list ------------------------------------------------------------
# Flops and latches of the RTL as Yosys elaborates it, primitives as black
# boxes. Modules kept apart for synthesis are flattened here too.
: > "$out/state.txt"
: > "$out/state_dump.vh"
for unit in $units; do
    module=${unit%%:*}
    instance=${unit#*:}
    if ! yosys -q -l "$out/state_$module.log" -p "read_verilog -lib $cells_bb; read_verilog $rtl;
            hierarchy -top $module; proc; setattr -mod -unset keep_hierarchy; flatten;
            write_json $out/$module.json" > /dev/null 2>&1; then
        grep -m 5 -i error "$out/state_$module.log"
        verdict "FAIL yosys could not elaborate $module" 0 1
    fi
    python3 "$here/xstate.py" state "$out/$module.json" --top "$module" --testbench "$testbench" \
        --instance "$instance" --list "$out/state.txt" --dump "$out/state_dump.vh" --append \
        || verdict "FAIL no state list for $module" 0 1
done

# ---- simulation ------------------------------------------------------------
if ! iverilog -g2005 -DSTATE_DUMP -I "$out" -s "$testbench" -o "$out/$testbench.vvp" "$@" \
        > "$out/iverilog.log" 2>&1; then
    grep -v "warning" "$out/iverilog.log" | head -20
    verdict "FAIL iverilog" 0 1
fi
( cd "$out" && timeout 600 vvp -n "$testbench.vvp" +vcd=reset.vcd ) > "$out/run.log" 2>&1
status=$?
grep -v "VCD warning\|VCD info\|\$finish called" "$out/run.log"
passed=0
failed=0
if [ $status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# ---- unknown state ---------------------------------------------------------
if python3 "$here/xstate.py" check "$out/reset.vcd" --state "$out/state.txt" --scope "$testbench" \
        --waivers "$waivers" --report "$out/unknown_state.txt"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
verdict "unknown state listed in $out/unknown_state.txt" $passed $failed
