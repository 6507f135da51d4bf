# Hold buffers of the routed block by the endpoints they serve, at the fast corner

# Each hold buffer is classed by the worst hold path through it: into an SRAM input, across
# clocks, into a synchronizer, into a scan input, or the rest.
set block [ord::get_db_block]
set classes {sram crossing synchronizer scan rest}
foreach table {counts slacks endpoints} { set $table [dict create] }
foreach class $classes {
    dict set counts $class 0
    dict set slacks $class {}
    dict set endpoints $class {}
}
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
        set class synchronizer
    } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
        set class scan
    } else {
        set class rest
    }
    dict incr counts $class
    dict lappend endpoints $class [get_full_name $end_pin]
    dict lappend slacks $class [get_property $path slack]
}

# Counts against the standard cells, physical-only cells left out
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
    set worst [expr {[llength [dict get $slacks $class]] ? [tcl::mathfunc::min {*}[dict get $slacks $class]] : 0.0}]
    puts $report [format "class %-12s buffers %5d endpoints %5d worst_slack_ps %6.1f" \
        $class [dict get $counts $class] [llength [lsort -unique [dict get $endpoints $class]]] $worst]
}
close $report
set handle [open $out/hold_buffers.txt]
puts [read $handle]
close $handle
