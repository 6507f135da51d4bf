# Detailed routing

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_tree_stage 8_groute

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_clock_rule

# The router follows the guides that the global route stored in the database. They are not
# routed again here, because a second global route in a design that already has guides
# ignores the list of nets to route and would put every net on the clock layers.
set reports $build_dir/reports
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1

save_stage 9_route
