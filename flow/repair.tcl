# Timing repair behind the tree: setup at the slow corner, hold at the fast one

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

read_db $build_dir/6_cts.odb
source flow/scan_order.tcl
order_scan_chains
foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The taps' trees differ in size and the SRAMs hang on their leaves, so arrivals are
# evened out by cell sizes now that every sink is on the tree.
even_clock_tree $even_max_skew $even_max_slew

# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_tns > $reports/7_repair_before.txt
report_worst_slack -max >> $reports/7_repair_before.txt
report_worst_slack -min >> $reports/7_repair_before.txt

# Every port that switches gets a buffer of its own between the pin and the logic.
buffer_ports

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing behind the tree, both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/7_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/7_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_repair_electrical.txt
report_clock_tree $reports/7_repair_clock.txt
report_stage_summary $reports/7_repair_summary.txt

save_stage 7_repair
