#!/bin/bash
#==============================================================================
# eqcheck_silicon.sh: eqcheck job of a released netlist against the RTL
#==============================================================================
# Arguments: top, job folder, netlist, top parameters (NAME=VALUE, blank
# separated, or -), outputs expected to differ (blank separated, or - for a
# proof), then the RTL files
set -euo pipefail
top=$1
job_dir=$2
netlist=$(realpath "$3")
parameters=$4
expected=$5
shift 5
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$job_dir"
work=$(realpath "$job_dir")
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

#------------------------------------------------------------------------------
# Reference with the given top parameters, without the scan outputs
#------------------------------------------------------------------------------
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
parameter_args=()
if [ "$parameters" != "-" ]; then
    read -ra parameter_list <<< "$parameters"
    for parameter in "${parameter_list[@]}"; do
        parameter_args+=(-G "$parameter")
    done
fi
gatesyn ref --top "$top" "${lib_args[@]}" "${parameter_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

#------------------------------------------------------------------------------
# Netlist copy whose scan outputs are inner wires
#------------------------------------------------------------------------------
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, outputs = re.subn(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", body, count=1)
if ports != 1 or outputs != 1:
    sys.exit(f"{sys.argv[1]}: no 16-bit output port scan_out")
open(sys.argv[2], "w").write(head + ");" + body)
PY

#------------------------------------------------------------------------------
# Job in functional mode
#------------------------------------------------------------------------------
# Filler and tap cells of the routed layout have no Liberty view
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
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 6
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'FILLER_ASAP7_75t_R', 'FILLER_ASAP7_75t_L', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_R', 'FILLERxp5_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_SL']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: ${EQUIV_WALL_S:-3600}
YAML

cd "$work"
if [ "$expected" = "-" ]; then
    exec eqcheck --config job.yaml
fi

#------------------------------------------------------------------------------
# Planted difference
#------------------------------------------------------------------------------
# Only a difference found (exit 1) at one of the expected outputs passes.
# No answer, a refused input or a difference elsewhere fails.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict:" eqcheck.log | cut -c1-200 || true
if [ "$status" -ne 1 ]; then
    echo "eqcheck_silicon: expected a difference at $expected, eqcheck exited $status"
    exit 1
fi
read -ra outputs <<< "$expected"
for output in "${outputs[@]}"; do
    if grep -F "Found difference for PO: $output " eqcheck.log; then
        exit 0
    fi
done
grep "Found difference" eqcheck.log || true
echo "eqcheck_silicon: the difference is not at $expected"
exit 1
