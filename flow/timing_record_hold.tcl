# Hold buffers of the routed block by the endpoints they serve, at the fast corner

# Each hold buffer is classed by the worst hold path through it, in the order SRAM input,
# crossing, scan shift and the rest, with that path's clock skew and hold time.
set block [ord::get_db_block]
set classes {sram crossing scan rest}
set counts [dict create sram 0 crossing 0 scan 0 rest 0]
set skews [dict create sram {} crossing {} scan {} rest {}]
set holds [dict create sram {} crossing {} scan {} rest {}]
set endpoints [dict create sram {} crossing {} scan {} rest {}]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![string match *hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr hold_buffers
    set path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]]
    if {![llength $path]} { error "timing record: no hold path through [$inst getName]" }
    set end_pin [get_property $path endpoint]
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {[[$end_inst getMaster] isBlock]} {
        set class sram
    } elseif {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        set class crossing
    } elseif {[regexp {_sync\.} [$end_inst getName]]} {
        set class crossing
    } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
        set class scan
    } else {
        set class rest
    }
    dict incr counts $class
    dict lappend endpoints $class [get_full_name $end_pin]
    if {$class eq "crossing"} { puts "timing record: crossing hold buffer [$inst getName] before [get_full_name $end_pin]" }

    # Launch and capture clock arrivals on this path
    set start_clock ""
    set start_iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start_iterm ne "NULL"} {
        set start_inst [$start_iterm getInst]
        foreach clock_name {CLK clk} {
            if {[$start_inst findITerm $clock_name] ne "NULL"} { set start_clock [get_pins [$start_inst getName]/$clock_name] }
        }
    }
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin ne "" && $start_clock ne ""} {
        set launch_arrival [get_property $start_clock arrival_min_rise]
        set capture_arrival [get_property $capture_pin arrival_min_rise]
        dict lappend skews $class [expr {$capture_arrival - $launch_arrival}]
        dict lappend holds $class [expr {[get_property $path required] - $capture_arrival}]
    }
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set report [open $out/hold_buffers.txt w]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
}
puts $report "hold buffers $hold_buffers of $cells standard cells"
foreach class $classes {
    puts $report [format "class %-8s buffers %5d endpoints %5d mean_skew_ps %6.1f mean_hold_ps %6.1f" \
        $class [dict get $counts $class] [llength [lsort -unique [dict get $endpoints $class]]] \
        [mean [dict get $skews $class]] [mean [dict get $holds $class]]]
}
close $report
set handle [open $out/hold_buffers.txt]
puts [read $handle]
close $handle
