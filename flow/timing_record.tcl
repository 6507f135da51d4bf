# Worst paths and hold buffers of the routed block, one corner in each session

source flow/settings.tcl
source flow/setup.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "timing record: one corner per session, not '$corner'" }
set out $::env(RECORD_DIR)
file mkdir $out

read_db $::env(RECORD_DATABASE)
source $platform_dir/setRC.tcl
read_spef $::env(RECORD_SPEF)

# The flow's constraints, with scan_en free as in repair, port budgets from the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
set_propagated_clock [all_clocks]

if {$corner eq "fast"} {
    source flow/timing_record_hold.tcl
}

# Worst paths in the functional mode, one an endpoint
foreach source $::env(RECORD_MODE_SDC) { read_sdc $source }
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $out/paths_$corner.txt
report_worst_slack -$check -digits 1

# core_clk and hclk insertion at this corner: registers and SRAM clock pins, late rising edge
set insertion [open $out/insertion_$corner.txt w]
foreach clock {core_clk hclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "timing record: no $clock arrival" }
    puts $insertion [format "%s %s sinks %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f" $corner $clock \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $insertion
