#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Checks of every landing, one line each
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

step model-self-checks make model-check
step cases-current make cases-check
step border-cases-current make border-cases-check
step slvt-share-probe make slvt-share-probe
step signoff-function signoff run signoff/lens_warper_1200.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step newton-loop make newton-loop
step newton-fifo make newton-fifo
step newton-fifo-probe make newton-fifo-probe
step newton-saturation make newton-saturation
step newton-saturation-probe make newton-saturation-probe
step mutant-110 make mutant-110
step mutant-110-probe make mutant-110-probe
step mutant-110-probe-equivalent make mutant-110-probe-equivalent
step coord-ring make coord-ring
step coord-ring-probe make coord-ring-probe
step reset-xcheck make reset-xcheck
step flow-to-global-place make ci-flow
step equivalence make equivalence
step signoff-early make early
step floorplan-targets make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
