#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh
# Full sign-off: layout, sign-off command and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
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

# Layout from the RTL to the ECO, views and picture
step layout make views picture NUM_CORES="$cores"
step eco-probe make eco-probe NUM_CORES="$cores"

# Own checks of what the sign-off command does not measure
step layout-checks make checks NUM_CORES="$cores"
step stage-slack make stage-slack NUM_CORES="$cores"
step stage-table make stage-table
step stage-slack-probe make stage-slack-probe NUM_CORES="$cores"
step stage-slack-probe-depthless make stage-slack-probe-depthless NUM_CORES="$cores"
step stage-slack-probe-skipped make stage-slack-probe-skipped NUM_CORES="$cores"
step clock-slew make clock-slew NUM_CORES="$cores"
step views-check make views-check NUM_CORES="$cores"
step region-density make region-density NUM_CORES="$cores"
step newton-loop make newton-loop
step newton-fifo make newton-fifo
step newton-fifo-probe make newton-fifo-probe
step newton-saturation make newton-saturation
step newton-saturation-probe make newton-saturation-probe
step mutant-110 make mutant-110
step mutant-110-probe make mutant-110-probe
step mutant-110-probe-equivalent make mutant-110-probe-equivalent
step reset-xcheck make reset-xcheck
step reset-xcheck-netlist make reset-xcheck-netlist NUM_CORES="$cores"
step scan-shift make scan-shift NUM_CORES="$cores"

# The sign-off command, whole
step signoff signoff run signoff/lens_warper.toml -j "$cores"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
