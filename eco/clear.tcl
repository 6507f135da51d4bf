# Release 1.1 ECO, stage 3b: the last router markers cleared by routing their nets again

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source $::env(ECO_HOOKS)

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/3_route.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_clock_rule

set reports $eco_dir/reports

proc markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} { lappend nets $name }
    }
    return [list [regexp -all {violation type} $text] [lsort -unique $nets]]
}

# First the router mends the markers in place. Where some stay, their nets lose their wiring
# and are routed again, and the router mends what that leaves, for a few rounds.
lassign [markers $reports/3_clear_0.rpt] count nets
puts "eco: $count markers after the route"
if {$count} { puts "eco: [mend_route_markers] markers left after mending in place" }
set clear_rounds 3
for {set round 1} {$round <= $clear_rounds} {incr round} {
    lassign [markers $reports/3_clear_$round.rpt] count nets
    if {!$count} break
    puts "eco: round $round, $count markers, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
    puts "eco: [mend_route_markers] markers left after mending in place"
}
lassign [markers $reports/3_clear.rpt] count nets
puts "eco: $count markers left"

write_db $eco_dir/3_clear.odb
