# Release 1.1 ECO, stage 3: the nets whose pins changed are routed again

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source eco/settings.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/$::env(ECO_ROUTE_FROM).odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set clock_nets [lmap net [apply_clock_rule] { $net getName }]
apply_padding

set handle [open $eco_dir/touched.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

proc unroute {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $::clock_nets} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    return $count
}

proc route_detail {report} {
    detailed_route -output_drc $report -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers 1] -verbose 1
}

global_route -start_incremental
set rerouted [unroute $touched]
global_route -end_incremental
puts "eco: $rerouted nets routed again"
set reports $eco_dir/reports
route_detail $reports/$::env(ECO_ROUTE_TO)_drc.rpt

# The router leaves markers where the new wires cross the SRAM pin columns, along the power
# straps' via stacks, and more calls or routing the nets near them again do not clear them.
# The whole design is then routed again in detail along the stored global routes, which the
# first route closed, with the clock tree's own nets kept.
set report $reports/$::env(ECO_ROUTE_TO)_check.rpt
detailed_route -check_only -output_drc $report
set handle [open $report]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers && $whole_route_after_markers} {
    set all {}
    foreach net [$block getNets] { lappend all [$net getName] }
    puts "eco: $markers markers left, [unroute $all] nets routed again in detail"
    route_detail $reports/$::env(ECO_ROUTE_TO)_whole_drc.rpt
}

write_db $eco_dir/$::env(ECO_ROUTE_TO).odb
