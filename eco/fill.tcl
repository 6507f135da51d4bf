# Release 1.1 ECO, stage 5: fill, final database and netlist, parasitics and reports

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/clock_report.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/4_repair.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

filler_placement $fill_cells
global_connect
check_placement -verbose

set reports $eco_dir/reports
detailed_route -check_only -output_drc $reports/5_fill_drc.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $corners { read_spef -corner $corner $eco_dir/final.spef }
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/5_fill_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_fill_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_fill_electrical.txt
report_clock_tree $reports/5_fill_clock.txt
report_stage_summary $reports/5_fill_summary.txt
