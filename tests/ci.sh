#!/usr/bin/env bash
# every check of a landing: model, unit benches, sign-off function checks, lane flow to placement, early checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
missed=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "build/ci-$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    missed="$missed $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -25 "build/ci-$name.log"
  fi
}

# a verdict of FAIL or ERROR fails the step; PARTIAL and OPEN leave the rest to the pending list
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ $status -eq 0 ] && ! grep -qE "^SIGNOFF (FAIL|ERROR)" "$log"
}

vectors_unchanged() {
  rm -rf build/ci-cases
  python3 tests/gen_cases.py --out build/ci-cases && diff -r -q tests/cases build/ci-cases
}

step model python3 -m unittest discover -s model/tests -t model
step vectors vectors_unchanged
step unit-lane env BUILD=build/ci-unit-lane bash tests/unit/lane/run.sh
step unit-decoder env OUT=build/ci-unit-decoder bash tests/unit/decoder/run.sh
step unit-top env BUILD=build/ci-unit-top bash tests/unit/top/run.sh
step function verdict build/ci-function.txt signoff run signoff/rxpcs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step lane-design verdict build/ci-lane-design.txt signoff run signoff/rxpcs_lane.toml --only lock,design --out build/signoff/ci-lane-design
step lane-flow make lane-stitch
step early make early
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed${missed:+ (failed:$missed)}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
