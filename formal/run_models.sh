#!/usr/bin/env bash
# ============================================================================
# run_models.sh  build and check the Murphi models
# ============================================================================
set -u -o pipefail

FORMAL_DIR=$(cd "$(dirname "$0")" && pwd)
BUILD_DIR=${1:?usage: run_models.sh BUILD_DIR}
TIME_LIMIT=${MODEL_TIME_LIMIT:-280}
mkdir -p "$BUILD_DIR"

passed=0
failed=0

# ---- tools -----------------------------------------------------------------
for tool in rumur gcc sha256sum timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL  $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ---- checks ----------------------------------------------------------------
# model, rule constant set to 1 (- for the design as built), FAULT, and the
# expected outcome (pass, or the property that must fail). Rows with a fault
# check that the properties catch it, on the model with its rule added
# where it has one.
checks=(
  "buffer_handoff   -           0  pass"
  "buffer_handoff   FLUSH_COUNT 0  pass"
  "buffer_handoff   FLUSH_COUNT 1  deadlock"
  "buffer_handoff   FLUSH_COUNT 2  matrices solved out of capture order"
  "buffer_handoff   FLUSH_COUNT 3  deadlock"
  "buffer_handoff   FLUSH_COUNT 4  invariant \"copier owns its buffer\" failed"
  "buffer_handoff   FLUSH_COUNT 5  matrices copied out of capture order"
  "buffer_handoff   -           12 invariant \"every frame sent is counted once\" failed"
  "capture_pipeline -           0  pass"
  "capture_pipeline -           6  capture write lands in a buffer that has left capture"
  "capture_pipeline -           7  descriptor names another reference set"
  "capture_pipeline -           8  engine write lands in a buffer it does not own"
  "capture_pipeline -           9  capture write lands in another buffer"
  "capture_pipeline -           10 reference words come from two sets"
  "capture_pipeline -           11 engine gets another matrix's descriptor"
  "capture_pipeline -           12 capture write lands in another buffer"
  "hram_slots       -           0  pass"
  "hram_slots       -           1  invariant \"one holder per slot\" failed"
  "hram_slots       -           2  invariant \"one holder per slot\" failed"
  "hram_slots       -           3  invariant \"record counted before its status block\" failed"
  "hram_slots       -           4  copy overwrites an open record"
  "hram_slots       -           5  copy overwrites an open record"
  "hram_slots       -           6  host record read mixes two matrices"
  "hram_slots       -           7  record completed over another matrix"
  "hram_slots       -           8  holder waits for a second DMA request"
  "hram_slots       -           9  invariant \"ring writes stay out of the replay region\" failed"
  "hram_slots       -           10 liveness property \"every request completes\" violated"
  "hram_slots       -           11 invariant \"a copy waiting for its slot never holds the solve in progress\" failed"
  "hram_slots       -           12 copy word allowed and refused"
  "hram_pipeline    -           0  pass"
  "hram_pipeline    -           1  invariant \"one holder per slot\" failed"
  "hram_pipeline    -           2  holder waits for a second DMA request"
  "hram_pipeline    -           3  invariant \"record counted before its status block landed\" failed"
  "hram_pipeline    -           4  invariant \"burst in flight on a slot its requester holds\" failed"
)

run_check() {
  local model=$1 rule=$2 fault=$3 expect=$4
  local name="$model"
  [ "$rule" != - ] && name="$name with $rule"
  [ "$fault" != 0 ] && name="$name, fault $fault"

  local source="$FORMAL_DIR/$model.m"
  if [ ! -f "$source" ]; then
    echo "FAIL  $name: $source missing"
    return 1
  fi

  # Outputs are keyed by the content of the model, the settings and this
  # script, so a changed model is always checked again.
  local key
  key=$( { cat "$source" "$0"; echo "$rule $fault"; rumur --version; } | sha256sum | cut -c1-16)
  local work="$BUILD_DIR/$model-${rule/#-/built}-$fault-$key"
  mkdir -p "$work"

  if [ ! -f "$work/verdict" ]; then
    sed -e "s/^\(  FAULT *: \)0;/\1$fault;/" "$source" > "$work/model.m"
    if ! grep -q "^  FAULT *: $fault;" "$work/model.m"; then
      echo "FAIL  $name: FAULT constant not found"
      return 1
    fi
    if [ "$rule" != - ]; then
      sed -i -e "s/^\(  $rule *: \)0;/\11;/" "$work/model.m"
      if ! grep -q "^  $rule *: 1;" "$work/model.m"; then
        echo "FAIL  $name: $rule constant not found"
        return 1
      fi
    fi
    if ! rumur --quiet --output "$work/verifier.c" "$work/model.m" > "$work/rumur.log" 2>&1 ||
       ! gcc -std=c11 -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread > "$work/gcc.log" 2>&1; then
      echo "FAIL  $name: model does not build (see $work)"
      return 1
    fi
    local start=$SECONDS
    timeout "$TIME_LIMIT" "$work/verifier" > "$work/verifier.log" 2>&1
    local status=$?
    local states
    states=$(grep -o '^[[:space:]]*[0-9]* states' "$work/verifier.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$status" = 124 ]; then
      echo "FAIL  $name: time-out after ${TIME_LIMIT} s"
      return 1
    fi
    if [ "$expect" = pass ]; then
      if [ "$status" = 0 ] && grep -q "No error found" "$work/verifier.log"; then
        echo "PASS ${states:-?} in $((SECONDS - start)) s" > "$work/verdict"
      else
        echo "FAIL  $name: $(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock|undefined value' "$work/verifier.log" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //') (trace in $work/verifier.log)"
        return 1
      fi
    else
      if [ "$status" = 1 ] && grep -qF "$expect" "$work/verifier.log"; then
        echo "PASS caught: $expect" > "$work/verdict"
      else
        echo "FAIL  $name: planted fault not caught as \"$expect\""
        return 1
      fi
    fi
  fi
  echo "$(cut -c1-4 "$work/verdict")  $name: $(cut -c6- "$work/verdict")"
}

for row in "${checks[@]}"; do
  read -r model rule fault expect <<< "$row"
  if run_check "$model" "$rule" "$fault" "$expect"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
