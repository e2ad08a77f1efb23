#!/usr/bin/env bash
# ============================================================================
# metal_route.sh
# Metal-only route of the spare patch, with retries
# ============================================================================
# Usage: metal_route.sh START_DEF EDITS WORK FINAL_DEF
# ROUTER, PYTHON_EXE and LEF_FILES come from the environment.
set -euo pipefail

start_def="$1"
edits="$2"
work="$3"
final_def="$4"
here="$(cd "$(dirname "$0")" && pwd)"
cell_lefs=$(for lef in $LEF_FILES; do case "$lef" in *tech*) ;; *) echo "$lef" ;; esac; done)
tries=4

mkdir -p "$work"
rm -f "$work"/avoid.txt "$work"/try_*.log
touch "$work/avoid.txt"

# Start layout's own check, against which the result is compared
CHECK_DEF="$start_def" DRC_REPORT="$work/check_start.rpt" $ROUTER "$here/metal_check.tcl" \
  > "$work/check_start.log" 2>&1

for try in $(seq 1 $tries); do
  echo "=== try $try"
  $PYTHON_EXE "$here/metal_edit.py" --def "$start_def" --lef $cell_lefs --edits "$edits" \
    --patched "$work/patched.def" --scratch "$work/scratch.def" --route-list "$work/route_nets.txt" \
    --region "$work/region.txt" --avoid "$work/avoid.txt" --report "$work/edit_report.txt" > "$work/try_$try.log"
  grep -E "^(branch|whole|cut)" "$work/edit_report.txt"

  SCRATCH_DEF="$work/scratch.def" ROUTED_DEF="$work/routed.def" DRC_REPORT="$work/route_drc.rpt" \
    GUIDE_FILE="$work/route.guide" BOTTOM_LAYER=M2 TOP_LAYER=M4 \
    $ROUTER "$here/metal_route.tcl" > "$work/route.log" 2>&1 || { grep -E "FAIL|ERROR" "$work/route.log"; exit 1; }

  $PYTHON_EXE "$here/metal_splice.py" --patched "$work/patched.def" --routed "$work/routed.def" \
    --route-list "$work/route_nets.txt" --region "$work/region.txt" --final "$work/final.def" \
    --report "$work/splice.txt"

  CHECK_DEF="$work/final.def" DRC_REPORT="$work/check_final.rpt" $ROUTER "$here/metal_check.tcl" \
    > "$work/check_final.log" 2>&1
  if $PYTHON_EXE "$here/metal_compare.py" --start "$work/check_start.rpt" --final "$work/check_final.rpt" \
      --edit-report "$work/edit_report.txt" --avoid "$work/avoid.txt"; then
    cp "$work/final.def" "$final_def"
    echo "Metal route: closed on try $try"
    exit 0
  fi
  [ -s "$work/avoid.txt" ] || { echo "FAIL the new violations lie at no tap that another try could move"; exit 1; }
done
echo "FAIL no clean route after $tries tries"
exit 1
