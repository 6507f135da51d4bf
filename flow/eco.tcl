# Routed ECO: setup, hold and limits on extracted wires, rerouted in place

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

load_tree_stage 9_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_clock_rule
apply_padding

set reports $build_dir/reports
repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules

# Shorts left by the router: the nets involved lose their wires and are routed again.
proc router_shorts {file} {
    detailed_route -check_only -output_drc $file
    set nets {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {-> sources} [regexp -all -inline {violation type: Short\s+srcs:([^\n]*)} $text] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
    }
    return [lsort -unique $nets]
}

set block [ord::get_db_block]
for {set round 1} {$round <= $short_rounds} {incr round} {
    set nets [router_shorts $reports/9_eco_drc_$round.rpt]
    if {![llength $nets]} break
    puts "eco: round $round reroutes [join $nets]"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}

report_stage_summary $reports/9_eco_summary.txt
save_stage 9_eco
