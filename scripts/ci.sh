#!/bin/bash
set -uo pipefail
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed"
  else
    failed=$((failed + 1))
    echo "== $name FAILED"
  fi
}

# a project check that is expected to reject a bad input
rejects() {
  ! "$@"
}

step function signoff run signoff/brownsea_cls.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step xcheck-rejects-unreset rejects scripts/xcheck.sh tests/cases/xcheck_unreset.v build/xcheck-bad
step reset-order make reset-order
step reset-order-rejects-split make reset-order-case
step antenna-rejects-wire make antenna-strict-case
step place make place
step xcheck make xcheck
step early make early
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
