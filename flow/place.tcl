# Placement repair, legalization and placed timing

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_stage 4_stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max > $reports/5_place_before_repair.txt

# Electrical repair, which also builds the scan enable tree
repair_design

# Setup repair on the ideal clock, ahead of the tree
repair_timing -setup -skip_pin_swap

# Legalization with the padding rule
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt

set summary [open $reports/5_place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 taps 0 buffers 0 flops 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    dict incr counts cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDF* $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict for {key value} $counts { puts $summary "${key} $value" }
puts $summary "slvt_share [format %.3f [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
puts [read [set handle [open $reports/5_place_summary.txt]]]
close $handle

save_stage 5_place
