# Manufacturability rules that the kit does not carry

# One empty site beside every cell with five or more signal pins. The padding lives in the
# placer, not in the database, so every stage calls this before it legalizes.
proc apply_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {$signal_pins >= $::padded_pin_count} { lappend padded [$master getName] }
        }
    }
    set_placement_padding -masters $padded -left $::padding_sites -right $::padding_sites
    return [llength $padded]
}

# Bands of 64 tracks in every 256 on M6 and M7, counted on the track grid from the core
# origin, are left to the SoC. Returns {layer low high} in database units, across the layer.
proc reserved_bands {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set bands {}
    foreach name $::reserved_layers {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set origin [$core yMin]
            set limit [$die yMax]
        } else {
            set tracks [$grid getGridX]
            set origin [$core xMin]
            set limit [$die xMax]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set first 0
        while {[lindex $tracks $first] < $origin} { incr first }
        for {set start $first} {$start < [llength $tracks]} {incr start $::reserved_period} {
            set end [expr {min($start + $::reserved_tracks - 1, [llength $tracks] - 1)}]
            set low [expr {[lindex $tracks $start] - $pitch / 2}]
            set high [expr {min([lindex $tracks $end] + $pitch / 2, $limit)}]
            lappend bands [list $name $low $high]
        }
    }
    return $bands
}

proc reserve_tracks {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    foreach band [reserved_bands] {
        lassign $band name low high
        set layer [$tech findLayer $name]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
        } else {
            odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
        }
    }
}

# Scan twin of a plain flop: same edge, same QN output, same drive.
proc scan_twin {name} {
    if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} { return $twin }
    if {[regsub {^DFFLQN(x[0-9]+)_} $name {SDFL\1_} twin]} { return $twin }
    return ""
}

# core_clk nets above the leaf: every net of the tree that feeds a buffer, inverter or gate,
# from the port on, gets M5 to M7 and the double width and spacing rule.
proc clock_rule_nets {} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set feeds_tree 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [[$iterm getInst] findITerm SI] ne "NULL"} continue
                set feeds_tree 1
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
            if {$feeds_tree} { lappend found $net }
        }
        set nets $next
    }
    return $found
}

proc apply_clock_rule {} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::clock_rule_name] eq "NULL"} {
        create_ndr -name $::clock_rule_name -width $::clock_rule_width -spacing $::clock_rule_spacing
    }
    set nets [clock_rule_nets]
    foreach net $nets { assign_ndr -ndr $::clock_rule_name -net [$net getName] }
    clock_net_layers [lmap net $nets { $net getName }] {*}$::clock_layers
    puts "clock rule: [llength $nets] core_clk nets on [join $::clock_layers -] with $::clock_rule_name"
    return $nets
}

# Global route of the clock rule's nets ahead of the rest. The router treats a net's layer
# range as a preference, and where the reserved bands close M6 it runs clock wire along M2
# to M4. The rule's nets are therefore routed alone, with the signal layers narrowed to the
# clock layers, and the other nets are then routed around them incrementally.
proc global_route_clocks_first {nets args} {
    set_routing_layers -signal [join $::clock_layers -] -clock [join $::clock_layers -]
    set_nets_to_route [lmap net $nets { $net getName }]
    global_route
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    global_route -start_incremental
    global_route -end_incremental {*}$args
}
