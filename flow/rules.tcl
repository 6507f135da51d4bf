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
