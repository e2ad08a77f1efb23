#!/usr/bin/env bash
# ============================================================================
# mutant_test.sh
# Unit testbench on the RTL and a mutated copy
# ============================================================================
# tools/mutant_test.sh WORK_DIR SOURCE SED_SCRIPT TOP FILES..
set -euo pipefail

work=$1
source_file=$2
sed_script=$3
top=$4
shift 4

rm -rf "$work"
mkdir -p "$work/copy"

# Mutated copy
copy=$work/copy/$(basename "$source_file")
sed "$sed_script" "$source_file" > "$copy"
if cmp -s "$source_file" "$copy"; then
  echo "FAIL the sed script leaves $source_file unchanged"
  exit 1
fi
diff "$source_file" "$copy" || true

copy_files=()
for file in "$@"; do
  if [ "$file" = "$source_file" ]; then
    copy_files+=("$copy")
  else
    copy_files+=("$file")
  fi
done
if [ "${copy_files[*]}" = "$*" ]; then
  echo "FAIL $source_file is not among the simulated files"
  exit 1
fi

# Both runs
set +e
poppy sim "$@" --top "$top" --seed 1 > "$work/rtl.log" 2>&1
rtl_status=$?
poppy sim "${copy_files[@]}" --top "$top" --seed 1 > "$work/copy.log" 2>&1
copy_status=$?
set -e

# A run is judged by its closing line, because poppy exits 0 after a failed check.
if [ $rtl_status -ne 0 ] || ! grep -q "^0 failed" "$work/rtl.log"; then
  tail -20 "$work/rtl.log"
  echo "FAIL the RTL fails $top or did not finish (exit $rtl_status)"
  exit 1
fi
grep "^FIGURE" "$work/rtl.log"
echo "RTL passes $top"

if [ $copy_status -ne 0 ] || ! grep -qE "^[0-9]+ failed" "$work/copy.log"; then
  tail -20 "$work/copy.log"
  echo "FAIL the copy did not finish $top (exit $copy_status)"
  exit 1
fi
grep -E "^FAIL|^FIGURE" "$work/copy.log" || true
if grep -q "^0 failed" "$work/copy.log"; then
  echo "FAIL the copy passes $top, which does not tell it from the RTL"
  exit 1
fi
echo "Copy fails $top: $(grep -E '^[0-9]+ failed' "$work/copy.log")"
