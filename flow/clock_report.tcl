# Reports of a stage: core_clk insertion and skew (late arrivals, SRAM clock pins included),
# and the summary figures

# Late arrival of the rising edge, derates included; the slow corner is the latest.
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { return "" }
    return $arrival
}

proc report_clock_tree {file} {
    set_propagated_clock [all_clocks]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        # The SRAMs' Liberty does not mark them as macros.
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend registers [list $arrival [get_full_name $pin]] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} { error "clock report: no core_clk arrival at [get_full_name $pin]" }
        lappend macros [list $arrival [get_full_name $pin]]
    }
    set all [lsort -real -index 0 [concat $registers $macros]]
    set report [open $file w]
    foreach {label group} [list registers $registers macros $macros all $all] {
        if {![llength $group]} {
            puts $report "$label: none"
            continue
        }
        set times [lmap entry $group { lindex $entry 0 }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%s: %d pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
            $label [llength $group] $low $high $mean [expr {$high - $low}]]
    }
    puts $report "earliest:"
    foreach entry [lrange $all 0 4] { puts $report "  [lindex $entry 0] [lindex $entry 1]" }
    puts $report "latest:"
    foreach entry [lrange $all end-4 end] { puts $report "  [lindex $entry 0] [lindex $entry 1]" }
    close $report
    set handle [open $file]
    puts [read $handle]
    close $handle
}

proc report_stage_summary {file} {
    set summary [open $file w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts $summary "setup_wns_ps_$name [format %.1f [worst_slack -max -scene $name]]"
        puts $summary "setup_tns_ps_$name [format %.1f [total_negative_slack -max -scene $name]]"
        puts $summary "hold_wns_ps_$name [format %.1f [worst_slack -min -scene $name]]"
        puts $summary "hold_tns_ps_$name [format %.1f [total_negative_slack -min -scene $name]]"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 slvt 0 buffers 0 hold_buffers 0 clock_cells 0 flops 0 gates 0]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
        dict incr counts cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match SDF* $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts gates }
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                dict incr counts clock_cells
            } elseif {[string match *hold* [$inst getName]]} {
                dict incr counts hold_buffers
            }
        }
    }
    dict for {key value} $counts { puts $summary "$key $value" }
    puts $summary "slvt_share [format %.3f [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]"
    puts $summary "cell_area_um2 [format %.1f $cell_area]"
    close $summary
    set handle [open $file]
    puts [read $handle]
    close $handle
}
