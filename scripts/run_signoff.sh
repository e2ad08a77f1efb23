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

# Release 1.2's layout rebuilt from its commit, the release 1.3 ECO on it, and the release 1.4
# metal ECO on that
eco=(VIEWS_DIR=build/eco14/views LAYOUT_DIR=build/eco14/layout SYNTH_DIR=build/eco14/synth -o views -o vtswap -o place)
gate=(GATE_NETLIST=build/eco14/layout/lens_warper.v GATE_DEF=build/eco14/layout/lens_warper.def
      GATE_DB=build/eco14/layout/lens_warper.odb GATE_WORK=build/eco14/gate GATE_SIGNOFF=build/signoff/lens_warper_eco14)
step start-layout make base eco14-start NUM_CORES="$cores"
step eco-layout make eco14-gate eco14-views eco14-picture NUM_CORES="$cores"
step timing-gate-probe make timing-gate-probe "${gate[@]}"
step hold-margin-probe make hold-margin-probe "${gate[@]}" HOLD_MODES="func shift"
step eco-verify make eco14-verify NUM_CORES="$cores"
step layers-probe make eco14-layers-probe NUM_CORES="$cores"
step spare-grid make spare-grid14 NUM_CORES="$cores"
step patch-paths make patch-paths14 NUM_CORES="$cores"

# Own checks of what the sign-off command does not measure
step layout-checks make eco14-checks NUM_CORES="$cores"
step stage-slack make stage-slack "${eco[@]}"
step stage-slack-probe make stage-slack-probe "${eco[@]}"
step stage-slack-probe-depthless make stage-slack-probe-depthless "${eco[@]}"
step stage-slack-probe-skipped make stage-slack-probe-skipped "${eco[@]}"
step clock-slew make clock-slew "${eco[@]}"
step views-check make views-check "${eco[@]}"
step region-density make region-density -o place RESULTS=build/base12/build/flow/results/asap7/lens_warper/base
step newton-loop make newton-loop
step newton-fifo make newton-fifo
step newton-fifo-probe make newton-fifo-probe
step newton-saturation make newton-saturation
step newton-saturation-probe make newton-saturation-probe
step mutant-110 make mutant-110
step mutant-110-probe make mutant-110-probe
step mutant-110-probe-equivalent make mutant-110-probe-equivalent
step reset-xcheck make reset-xcheck RTL_FILES="$(ls build/eco14/src/rtl/*.v | sort | tr '\n' ' ')"
step reset-xcheck-netlist make reset-xcheck-netlist "${eco[@]}"
step scan-shift make scan-shift "${eco[@]}"

# The sign-off command, whole, then the router's hold optimism against its tables
step signoff signoff run signoff/lens_warper_eco14.toml -j "$cores"
step hold-optimism make hold-optimism "${gate[@]}"
step hold-optimism-probe make hold-optimism-probe "${gate[@]}"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
