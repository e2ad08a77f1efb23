#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh
# Equivalence of a flow netlist with the RTL
# ============================================================================
# eqcheck of a flow netlist against the RTL:
#   tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILES..
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
threads=$4
shift 4
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
sram_libs=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_256x256.lib")

# eqcheck refuses paths through links and inputs in its own folder, so the inputs go one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$stages" in/stages

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}" "${sram_libs[@]}"; do
  lib_args+=(--lib "$lib")
done
# Memory set of the build (RTL_DEFINES, as for synthesis)
define_args=()
for define in ${RTL_DEFINES:-}; do
  define_args+=(-D "$define")
done
gatesyn ref --top lens_warper "${define_args[@]}" "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings in/ref.found -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# Netlist copy without the scan outputs, whose nets stay as wires
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head_end = text.index(');') + 2
head = text[:head_end]
ports = [port.strip() for port in head[head.index('(') + 1:-2].split(',')]
ports = [port for port in ports if port != 'scan_out']
head = head[:head.index('(') + 1] + ',\n    '.join(ports) + ');'
body = re.sub(r'\boutput\s+(\[\d+:\d+\])\s+scan_out;', r'wire \1 scan_out;', text[head_end:])
open(sys.argv[2], 'w').write(head + body)
PYTHON

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
  golden_x=dont_care
fi

quote() {
  local out=""
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lens_warper'
verilog_design2_top: 'lens_warper'
liberty_files: $(quote "${libs[@]}" "${sram_libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck exit $status"
exit $status
