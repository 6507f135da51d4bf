# Scan chains reordered by clock leaf once the tree stands
#
# A shift hop from a flop to one clocked later by more than a few ps misses hold at FF, since
# SI needs about 27 ps there. Chains are stitched by location before the tree exists, so
# about a fifth of the hops cross from one leaf net to another. Each chain keeps its flops and
# ends, and its flops are regrouped by leaf net, the leaves in the order in which the chain
# first reaches them and the flops of a leaf in their stitched order. A synchronizer's first
# stage stays in front of its second.

# Scan inputs on a net, also behind the buffers and inverter pairs that repair put on it
proc scan_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_load [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc sink_count {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    return $sinks
}

# The pin that takes a chain's end: scan_out, or the input of the buffers and inverters that
# drive nothing but scan_out. A cell that also drives logic stays on the last flop, since it
# carries that flop's output to the design.
proc chain_end {scan_out} {
    set end $scan_out
    set net [$scan_out getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {[sink_count $net] != 1 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set end [$driver findITerm A]
        set net [$end getNet]
    }
    return $end
}

# Whether a net reaches another through buffers and inverters
proc reaches {net target} {
    if {$net eq $target} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [reaches [[$inst findITerm Y] getNet] $target]} {
            return 1
        }
    }
    return 0
}

proc chain_members {chain end} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {![reaches $net [$end getNet]]} {
        set next [scan_load $net]
        if {[llength $next] > 1} { error "scan order: [$net getName] feeds two scan inputs" }
        if {$next eq "" || [llength $members] > 20000} { error "scan order: chain $chain breaks at [$net getName]" }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}

proc remove_unloaded_buffer {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_unloaded_buffer $input
}

# The driver of every input pin that is not a scan input
proc input_drivers {} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver "[[$other getInst] getName]/[[$other getMTerm] getName]" }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
            }
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $driver
        }
    }
    return $drivers
}

proc order_scan_chains {} {
    set block [ord::get_db_block]
    set before [input_drivers]
    set ends {}
    set crossings_before 0
    set crossings_after 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set end [chain_end [$block findBTerm "scan_out\[$chain\]"]]
        set members [chain_members $chain $end]
        if {[string match *dbITerm $end] && [sink_count [[[$end getInst] findITerm Y] getNet]] == 1} {
            lappend ends "[[$end getInst] getName]/[[$end getMTerm] getName]"
        }
        set first_net [[[lindex $members 0] findITerm SI] getNet]

        # Units of one flop, or a synchronizer's two stages
        set units {}
        for {set index 0} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            if {[string match *stage_1* [$inst getName]]} {
                lappend units [list $inst [lindex $members [incr index]]]
            } else {
                lappend units [list $inst]
            }
        }

        # Leaves in the order of first reach
        set leaves {}
        set previous ""
        foreach unit $units {
            set leaf [[[lindex $unit 0] findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
            set previous $leaf
            dict lappend leaves [$leaf getName] $unit
        }
        set order {}
        dict for {leaf grouped} $leaves {
            foreach unit $grouped { lappend order {*}$unit }
        }
        if {[llength $order] != [llength $members]} { error "scan order: chain $chain lost flops" }
        incr crossings_after [expr {[dict size $leaves] - 1}]

        # Stitching again, from the net that fed the first scan input
        set old_nets [lmap inst $order { [$inst findITerm SI] getNet }]
        foreach inst $order { [$inst findITerm SI] disconnect }
        $end disconnect
        set net $first_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        $end connect $net

        # Buffers and inverters that fed only scan inputs are left without loads.
        foreach net [lsort -unique $old_nets] { remove_unloaded_buffer $net }
    }
    puts "scan order: leaf crossings along the chains $crossings_before before, $crossings_after after"

    # Only scan inputs and the chain ends may have changed their drivers.
    set after [input_drivers]
    set changed 0
    dict for {pin driver} $before {
        if {$pin in $ends || ![dict exists $after $pin]} continue
        if {[dict get $after $pin] ne $driver} {
            puts "scan order: $pin moved from $driver to [dict get $after $pin]"
            incr changed
        }
    }
    if {$changed} { error "scan order: $changed logic inputs changed their drivers" }
}
