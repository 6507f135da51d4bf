# Fill, final checks and the final database

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

load_tree_stage 9_eco

filler_placement $fill_cells
global_connect
check_placement -verbose

set reports $build_dir/reports
detailed_route -check_only -output_drc $reports/10_fill_drc.rpt

save_stage 10_fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners { read_spef -corner $corner $build_dir/final.spef }
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/10_fill_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/10_fill_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_fill_electrical.txt
report_clock_tree $reports/10_fill_clock.txt
report_stage_summary $reports/10_fill_summary.txt
