# Routed ECO: setup, hold and limits on extracted wires, rerouted in place

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

load_tree_stage 9_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set clock_nets [apply_clock_rule]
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

# Upper clock nets that the router took below the clock layers away from their pins (short jogs
# round a strap's vias) lose their wires and are routed again with the clock layers alone.
proc low_clock_nets {nets} {
    set bottom [[[ord::get_db_tech] findLayer [lindex $::clock_layers 0]] getRoutingLevel]
    set margin [expr {round($::clock_pin_reach * $::dbu)}]
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        set windows [lmap pin [$net getITerms] {
            set box [$pin getBBox]
            list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        }]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $bottom} continue
            set inside 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Reach of a clock net's pin access below the clock layers, as the manufacturability rules allow
set clock_pin_reach 1.0
set dbu [$block getDbUnitsPerMicron]
set low_nets [low_clock_nets $clock_nets]
if {[llength $low_nets]} {
    puts "eco: clock nets below [lindex $clock_layers 0] rerouted: [join [lmap net $low_nets { $net getName }]]"
    global_route -start_incremental
    foreach net $low_nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $clock_layers 0] -top_routing_layer [lindex $clock_layers end]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

report_stage_summary $reports/9_eco_summary.txt
save_stage 9_eco
