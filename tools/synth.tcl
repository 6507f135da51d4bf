# gatesyn script for rawang_dsp: ASAP7 LVT and SLVT, slow corner

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries, LVT first so that it gives the units and the flops
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist. Every flop must have a scan twin of the same polarity
# (DFFHQN to SDFH), so the Q-output, set/reset and latch cells are barred along with the
# platform's small cells that crowd the pins.
set_dont_use $::env(DONT_USE_CELLS)

# Design
set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
set parameters {}
if {[info exists ::env(LANES)]} { lappend parameters -parameter LANES=$::env(LANES) }
read_rtl -top $top {*}$includes {*}$parameters {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
foreach sdc_file $::env(SDC_FILE) { read_sdc -read_dir /opt/signoff $sdc_file }

# The RTL instantiates its clock gates; an always-enabled one would otherwise be removed.
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

synthesize -effort medium -stages $out_dir/stages

# Results
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
