#!/bin/bash
# ============================================================================
# build_guard_test.sh  deletion guard on bad and good paths
# ============================================================================
# build_guard_test.sh SCRATCH "REMOVE OUTSIDE" "REMOVE INSIDE" MAKEFILE...
set -uo pipefail
export TMPDIR=/tmp

scratch=$1
remove_outside=$2
remove_inside=$3
shift 3
guard=${BUILD_GUARD:-mk/build_guard.sh}
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# ---- scratch folder --------------------------------------------------------
# Nothing in it is deleted. Its files are overwritten and its link replaced.
case $scratch in
    *..*) echo "FAIL scratch folder $scratch climbs out"; echo "0 passed, 1 failed"; exit 1 ;;
    build/?*) ;;
    *) echo "FAIL scratch folder $scratch is not under build/"; echo "0 passed, 1 failed"; exit 1 ;;
esac
mkdir -p "$scratch"
ln -sfn /bin "$scratch/outside"

# ---- paths refused ---------------------------------------------------------
# /bin is the $(@D) of a target set to /bin/false.
for path in /bin/false /bin / "" build build/ build/.. build/../mk ../build /tmp \
            "$scratch/outside" "$scratch/outside/" "$scratch/outside/false" "$scratch/../../.."; do
    if message=$("$guard" "$path" 2>&1); then
        fail "guard accepted '$path'"
    else
        pass "guard refused '$path': $message"
    fi
done
if "$guard" "$scratch/inside" /bin > /dev/null 2>&1; then
    fail "guard accepted a list with /bin in it"
else
    pass "guard refused a list with /bin in it"
fi
if "$guard" > /dev/null 2>&1; then
    fail "guard accepted an empty list"
else
    pass "guard refused an empty list"
fi

# ---- paths accepted --------------------------------------------------------
for path in "$scratch/inside" "$scratch/inside/" "$scratch/model-*" build/pverify/top-0123456789ab/top_tb; do
    if message=$("$guard" "$path" 2>&1); then
        pass "guard accepted '$path'"
    else
        fail "guard refused '$path': $message"
    fi
done

# ---- build_remove as make expands it ---------------------------------------
# rm is a shell function here that only writes down its arguments, so
# nothing is deleted whatever the guard decides.
: > "$scratch/rm_calls.txt"
if bash -c "rm() { echo \"rm \$*\" >> '$scratch/rm_calls.txt'; }; $remove_outside" > /dev/null 2>&1; then
    fail "build_remove went on after the guard refused: $remove_outside"
elif [ -s "$scratch/rm_calls.txt" ]; then
    fail "build_remove reached rm for a path outside build/: $(cat "$scratch/rm_calls.txt")"
else
    pass "build_remove stopped before rm: $remove_outside"
fi
: > "$scratch/rm_calls.txt"
if bash -c "rm() { echo \"rm \$*\" >> '$scratch/rm_calls.txt'; }; $remove_inside" > /dev/null 2>&1 \
   && [ -s "$scratch/rm_calls.txt" ]; then
    pass "build_remove reached rm inside build/: $(cat "$scratch/rm_calls.txt")"
else
    fail "build_remove did not reach rm inside build/: $remove_inside"
fi

# ---- every deletion in the make files goes through the guard -----------------
# A command line that runs rm, rmdir, find -delete or rmtree must call the
# guard itself, which only the definition of build_remove does.
scan() {
    grep -nHE '(^|[[:space:];&|({`@-])(rm|rmdir)([[:space:]]|$)|[[:space:]]-delete([[:space:]]|$)|rmtree' "$@" \
        | grep -vE '^[^:]*:[0-9]+:[[:space:]]*#' | grep -v 'build_guard'
}
if found=$(scan "$@"); then
    fail "deletion without the guard:"
    echo "$found" | sed 's/^/    /'
else
    pass "every deletion in $# make files goes through build_remove"
fi

# The scan must see a bare deletion, here one added to a copy of a fragment.
{ cat "$1"; printf 'planted:\n\t@rm -rf $(@D) && mkdir -p $(@D)\n'; } > "$scratch/planted.mk"
if scan "$scratch/planted.mk" > /dev/null; then
    pass "scan found the bare rm planted in a copy of $1"
else
    fail "scan missed the bare rm planted in a copy of $1"
fi

echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
