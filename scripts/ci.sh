#!/usr/bin/env bash
# checks of every landing: vectors, function, flow through global placement,
# early sign-off and the floorplan check; prints one tally line
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
results=build/flow/results/asap7/scp/base
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# signoff exits 0 on PARTIAL and OPEN, so the verdict line is read as well
signoff_step() {
  local out=$1
  local jobs=$2
  shift 2
  signoff run signoff/scp.toml "$@" --out "$out" -j "$jobs" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.log"
}

# B1's function checks on its patched copy, read as signoff_step reads them
b1_step() {
  make --no-print-directory test-b1 NUM_CORES=4 b1_test_out=build/ci/test-b1 | tee build/ci/test-b1.log
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' build/ci/test-b1.log
}

mkdir -p build/ci

# The function checks run beside the flow, on threads of their own. B1's
# follow A0's on the same four threads, since the flow and A0's run already
# fill CI's cores.
rm -f build/ci/function.status build/ci/test-b1.status
(
  signoff_step build/ci/function 4 --only lock,design,bench,coverage,mutants > build/ci/function.out 2>&1
  echo $? > build/ci/function.status
  b1_step > build/ci/test-b1.out 2>&1
  echo $? > build/ci/test-b1.status
) &
function_pid=$!

function_result() {
  wait "$function_pid"
  cat build/ci/function.out
  [ -f build/ci/function.status ] && [ "$(cat build/ci/function.status)" = 0 ]
}

b1_result() {
  wait "$function_pid"
  cat build/ci/test-b1.out
  [ -f build/ci/test-b1.status ] && [ "$(cat build/ci/test-b1.status)" = 0 ]
}

step vectors python3 model/generate.py --check
step flow make global-place NUM_CORES="$cores"
step early signoff_step build/ci/early "$cores" --early "$results/3_3_place_gp.odb"
step floorplan openroad -python -exit scripts/check_floorplan.py build/flow "$results/3_3_place_gp.odb"
step function function_result
step test-b1 b1_result

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
