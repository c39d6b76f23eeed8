#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# run one step, keep going after a failure
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

mkdir -p build/ci

step function signoff run signoff/belukha_fce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step partition-unit tests/unit/run_partition.sh rtl
step partition-flow make ci-flow
step early make early
step floorplan-top make flowcheck-top

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
