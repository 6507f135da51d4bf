# Detailed routing

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_tree_stage 8_groute

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_clock_rule

# The router follows the guides of the global route, which is run again here with the same
# settings rather than read back, since the guides do not carry the clock rule.
global_route
set reports $build_dir/reports
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1

save_stage 9_route
