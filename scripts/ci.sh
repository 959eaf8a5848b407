#!/bin/bash
# =============================================================================
# ci.sh  Landing checks: bench, mutants, flow to placement, own checks
# =============================================================================

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Each step runs to the end even when an earlier one failed, and its log is
# kept under build/ci.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "build/ci/$name.log"
}

step bench      make bench-ci
step flow       make place
step early      make early
step floorplan  make check-floorplan
step latency    make check-latency
step reset_x    make check-reset-x
step scan       make check-scan DB=build/mxu/place/mxu.odb
step vt         make check-vt DB=build/mxu/place/mxu.odb
step faults     make check-faults

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
