#!/bin/bash
#==============================================================================
# eqcheck.sh: eqcheck job of a layout netlist against the RTL
#==============================================================================
# Arguments: top, build folder, stage, then the RTL files
set -euo pipefail
top=$1
build=$(realpath "$2")
stage=$3
shift 3
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
work=$build/equiv/$stage
rm -rf "$work"
mkdir -p "$work/in"
platform=$(realpath "$FLOW_HOME/platforms/asap7")

libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
    done
done
libs+=("$platform/lib/NLDM/fakeram7_256x256.lib" "$platform/lib/NLDM/fakeram7_64x256.lib")

# Reference without the scan outputs, which the stitch rewires
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# Netlist copy whose scan outputs are inner wires
python3 - "$build/$stage.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$build/1_synth_stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 6
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: ${EQUIV_WALL_S:-3600}
YAML

cd "$work"
eqcheck --config job.yaml
