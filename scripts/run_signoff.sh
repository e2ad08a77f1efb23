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

# Release 1.4, the 1.0625 GHz grade, rebuilt from its commit with its DEF digest, and its
# sign-off configuration once on that layout
step rel14-layout make rel14
step rel14-signoff make rel14-signoff

# Release 1.5, the 1.2 GHz grade with 256x256 banks, rebuilt from its commit with its DEF digest,
# and its sign-off configuration once on that layout with the working tree's RTL of its memory set
step rel15-layout make rel15
step rel15-signoff make rel15-signoff

# The derivative with 256x128 banks: layout, the gate on sign-off's parasitics, views and picture
step layout make vtswap NUM_CORES="$cores"
step timing-gate make -j2 timing-gate
step slew-check make slew-check
step hold-margin make hold-margin HOLD_MODES="func shift"
step timing-gate-probe make timing-gate-probe
step hold-margin-probe make hold-margin-probe HOLD_MODES="func shift"
step eco-probe make eco-probe NUM_CORES="$cores"
step views make views NUM_CORES="$cores"
step picture make picture NUM_CORES="$cores"
step lef-compare make lef-compare
step lef-compare-probe make lef-compare-probe
step spare-grid make spare-grid NUM_CORES="$cores"
step spare-grid-probe make spare-grid-probe NUM_CORES="$cores"
step thread-guard-probe make thread-guard-probe

# Own checks of what the sign-off command does not measure
step layout-checks make checks NUM_CORES="$cores"
step stage-slack make stage-slack
step stage-slack-probe make stage-slack-probe
step stage-slack-probe-depthless make stage-slack-probe-depthless
step stage-slack-probe-skipped make stage-slack-probe-skipped
step clock-slew make clock-slew
step clock-tree make clock-tree
step views-check make views-check
step region-density make region-density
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
step half-probes make half-probes
step bench-two-macro make bench-two-macro
step bench-two-macro-probe make bench-two-macro-probe
step cache-netlist make cache-netlist NUM_CORES="$cores"
step cache-netlist-probe make cache-netlist-probe NUM_CORES="$cores"
step reset-xcheck make reset-xcheck
step reset-xcheck-netlist make reset-xcheck-netlist
step scan-shift make scan-shift

# The sign-off command, whole, then the router's hold optimism against its tables
step signoff signoff run signoff/lens_warper_m128.toml -j "$cores" --out build/signoff/lens_warper_m128
step hold-optimism make hold-optimism HOLD_MODES="func shift"
step hold-optimism-probe make hold-optimism-probe HOLD_MODES="func shift"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
