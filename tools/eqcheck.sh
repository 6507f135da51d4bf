#!/bin/sh
# Equivalence of the stitched netlist against the RTL, in functional mode.
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
set -eu

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

libraries=""
lib_flags=""
for vt in LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries '$lib_dir/asap7sc7p5t_$file',"
        lib_flags="$lib_flags --lib $lib_dir/asap7sc7p5t_$file"
    done
done
for macro in fakeram_256x128 fakeram_256x64; do
    libraries="$libraries '$lib_dir/$macro.lib',"
    lib_flags="$lib_flags --lib $lib_dir/$macro.lib"
done

# The scan outputs exist only as tie-offs in the RTL, so both sides lose them.
include_flags=""
for folder in ${RTL_INCLUDES:-}; do include_flags="$include_flags -I $folder"; done
gatesyn ref --top "$TOP" $lib_flags $include_flags --remove-port scan_out \
    -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" "$@"
python3 scripts/remove_port.py "$netlist" scan_out "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%,} ]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
