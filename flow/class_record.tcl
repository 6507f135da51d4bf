# Worst setup path of each path class at SS in the functional mode, from a placed or a routed
# database: CLASS_STAGE names the stage, CLASS_TIMING how it is timed (ideal: wire estimates and
# ideal clocks, for placement; tree: wire estimates and propagated clocks; groute: the stage's
# guides; spef: CLASS_SPEF).
# One report a class, read by scripts/path_record.py.

source flow/settings.tcl
source flow/setup.tcl

set out $::env(CLASS_DIR)
file mkdir $out
set stage $::env(CLASS_STAGE)

switch $::env(CLASS_TIMING) {
    spef {
        read_db $::build_dir/$stage.odb
        source $platform_dir/setRC.tcl
        read_spef $::env(CLASS_SPEF)
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
        set_propagated_clock [all_clocks]
    }
    tree {
        load_tree_stage $stage
    }
    groute {
        load_tree_stage $stage
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        read_guides $::build_dir/$stage.guide
        estimate_parasitics -global_routing
    }
    ideal {
        load_stage $stage
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        estimate_parasitics -placement
    }
    default { error "class record: CLASS_TIMING is ideal, tree, groute or spef" }
}
foreach source $::env(CLASS_MODE_SDC) { read_sdc $source }

# Instances whose names match a regular expression
proc cells_matching {pattern} {
    set found {}
    foreach inst [get_cells *] {
        if {[regexp $pattern [get_full_name $inst]]} { lappend found $inst }
    }
    return $found
}

set macros [cells_matching {u_macro$}]
set gates [cells_matching {u_icg$}]
set gate_enables [get_pins -of_objects $gates -filter "direction == input"]
set gate_enables [lsearch -all -inline -glob [lmap pin $gate_enables { get_full_name $pin }] */ENA]
set core_ports [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}]

# Class, then the arguments of report_checks that select it
set classes [list \
    all {} \
    multiplier [list -to [cells_matching {u_mac_lane\.product\[}]] \
    accumulator [list -to [cells_matching {u_mac_lane\.acc_(zero|one)_}]] \
    write_back [list -to [cells_matching {u_mac_lane\.result\[}]] \
    row_address [list -to [cells_matching {^u_sequencer\.rt_row\[}]] \
    register_read [list -to [cells_matching {^u_csr\.rsp_}]] \
    output_ring_row [list -to [cells_matching {^u_stream_out\.read_row\[}]] \
    sequencer [list -to [cells_matching {^(u_sequencer|u_hazard|u_agu|u_scalar_rf|u_control_store|u_bank_arbiter)\.}]] \
    sram_read [list -from $macros] \
    sram_write [list -to $macros] \
    clock_gate_enable [list -to [get_pins $gate_enables]] \
    m_axis_tready [list -from [get_ports m_axis_tready]] \
    s_axis_inputs [list -from [get_ports {s_axis_tdata[*] s_axis_tvalid}]] \
    stream_outputs [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid s_axis_tready}]] \
    hclk_to_core_clk [list -from [get_clocks hclk] -to [get_clocks core_clk]] \
    core_clk_to_hclk [list -from [get_clocks core_clk] -to [get_clocks hclk]] \
    hclk [list -from [get_clocks hclk] -to [get_clocks hclk]] \
]

set summary [open $out/classes.txt w]
foreach {name selection} $classes {
    set file $out/class_$name.txt
    report_checks -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins} -digits 1 > $file
    puts $summary $name
}
close $summary
