#!/bin/sh
# Equivalence of two gate netlists register by register, scan held off and scan_out left out.
# Usage: tools/eqcheck_netlists.sh GOLDEN CANDIDATE WORK_DIR
set -eu

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json"
mkdir -p "$work/inputs"
python3 scripts/remove_port.py --keep-as-wire "$golden" scan_out "$work/inputs/golden.v"
python3 scripts/remove_port.py --keep-as-wire "$candidate" scan_out "$work/inputs/candidate.v"

libraries=""
for vt in LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries '$lib_dir/asap7sc7p5t_$file',"
    done
done
for macro in fakeram_256x128 fakeram_256x64; do
    libraries="$libraries '$lib_dir/$macro.lib',"
done

cat > "$work/job.yaml" <<JOB
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%,} ]
registers: paired
control_rule: off
clock: ['core_clk', 'hclk']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
