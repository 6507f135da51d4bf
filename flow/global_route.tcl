# Global routing on M2 to M7, the reserved bands kept by their obstructions

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

load_tree_stage 7_repair

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set clock_nets [apply_clock_rule]

set reports $build_dir/reports
file mkdir $reports
global_route_clocks_first $clock_nets -congestion_report_file $reports/8_groute_congestion.rpt -verbose

# Hold again on the routed estimate, where the clock wires have their real layers, then
# the moved and new cells are routed in place.
estimate_parasitics -global_routing
global_route -start_incremental
# A grade that misses on placement estimates repairs setup again on the guides' parasitics.
if {[info exists groute_setup_margin]} {
    repair_timing -setup -setup_margin $groute_setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_groute_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/8_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/8_groute_hold.txt
report_clock_tree $reports/8_groute_clock.txt
report_stage_summary $reports/8_groute_summary.txt

save_stage 8_groute
write_guides $build_dir/8_groute.guide
