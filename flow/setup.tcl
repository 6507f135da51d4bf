# Technology, cells and macros

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Placement times at the slow corner alone; the stages after the tree load the fast one too.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_process(slow) SS
set corner_process(fast) FF
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process $corner_process($corner)
    foreach vt {LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # The macros have one typical view, which serves both corners.
    read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
    read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
}

set_dont_use $::env(DONT_USE_CELLS)

# Procs that wrap the router's own commands
source $::env(LAYOUT_HOOKS)

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
    source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# A stage behind the tree: port budgets count from the mean clock arrival, which needs
# the clocks propagated over wire estimates before the constraints are read again.
proc load_tree_stage {stage} {
    read_db $::build_dir/$stage.odb
    foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_estimate_layer
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
}
