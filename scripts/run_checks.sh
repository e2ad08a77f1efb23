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
step signoff-function signoff run signoff/lens_warper_m128.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step signoff-bench-grade env -u RTL_DEFINES signoff run signoff/lens_warper_1200.toml --only design,bench --out build/signoff/ci-bench-grade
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
step cache-bank make cache-bank
step cache-bank-one-macro make cache-bank-one-macro
step cache-bank-probe make cache-bank-probe
step cache-bank-probe-write make cache-bank-probe-write
step fetch-edges make fetch-edges
step fetch-edges-probe make fetch-edges-probe
step thread-guard-probe make thread-guard-probe
step half-probes make half-probes
step bench-two-macro make bench-two-macro
step bench-two-macro-probe make bench-two-macro-probe
step reset-xcheck make reset-xcheck
step flow-to-global-place make ci-flow
step equivalence make equivalence
step signoff-early make early
step floorplan-targets make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
