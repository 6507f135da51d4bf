# Manufacturability rules on a placed or routed database

# Rules
set padded_pin_count 5
set reserved_layers {M6 M7}
set reserved_tracks 64
set reserved_period 256
set clock_layers {M5 M6 M7}
set register_cells {DFF* SDF* DHL* DLL*}

# Clock wire below M5 counts as pin access only while it stays within 1 um of one of
# the net's own pins, so a detour on M2 to M4 between two pins is reported.
set pin_access_um 1.0

set database $::env(RULES_DATABASE)
set judged $::env(RULES_JUDGED)
foreach rule $judged {
    if {$rule ni {padding bands clock}} { error "rules: unknown rule '$rule'" }
}

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
        read_lef $lef_dir/$library.lef
    }
    read_def $database
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set exceptions [dict create padding {} bands {} clock {}]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc box_text {layer x0 y0 x1 y1} {
    return "$layer ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

proc add_exception {rule text} {
    dict lappend ::exceptions $rule $text
    puts "$rule: $text"
}

# Metal boxes of a via, as {layer x0 y0 x1 y1}, placed at x y
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Metal boxes of a routed net
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set bbox [$via getBBox]
        lappend boxes {*}[via_boxes $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
    }
    return $boxes
}

# Metal boxes of a supply net's special wires
proc special_boxes {net} {
    set boxes {}
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lappend boxes {*}[via_boxes $via {*}[$box getViaXY]]
        }
    }
    return $boxes
}

# Padding: one empty site, or filler, beside every cell with five or more signal pins
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set signal_pins [dict create]
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$master getName]
    if {![dict exists $signal_pins $name]} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
        }
        dict set signal_pins $name $count
    }
}

proc macro_beside {x0 y0 x1 y1} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return [$macro getName] }
    }
    return ""
}

set padded 0
if {"padding" in $judged} {
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set last [expr {[llength $cells] - 1}]
        for {set i 0} {$i <= $last} {incr i} {
            lassign [lindex $cells $i] x0 x1 inst
            set master [[$inst getMaster] getName]
            if {[dict get $signal_pins $master] < $padded_pin_count} continue
            incr padded
            set y1 [[$inst getBBox] yMax]
            set neighbours {}
            if {$i > 0 && [lindex $cells $i-1 1] > $x0 - $site_width} {
                lappend neighbours left [[lindex $cells $i-1 2] getName]
            } elseif {[set macro [macro_beside [expr {$x0 - $site_width}] $y $x0 $y1]] ne ""} {
                lappend neighbours left $macro
            }
            if {$i < $last && [lindex $cells $i+1 0] < $x1 + $site_width} {
                lappend neighbours right [[lindex $cells $i+1 2] getName]
            } elseif {[set macro [macro_beside $x1 $y [expr {$x1 + $site_width}] $y1]] ne ""} {
                lappend neighbours right $macro
            }
            foreach {side other} $neighbours {
                add_exception padding "[$inst getName] ($master) at ([um $x0], [um $y]) has $other on its $side side"
            }
        }
    }
}

# Reserved bands: 64 tracks in every 256 on M6 and M7, counted from the core origin
set core [$block getCoreArea]
set bands {}
foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "rules: no track grid on $name" }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set origin [$core yMin]
    } else {
        set tracks [$grid getGridX]
        set origin [$core xMin]
    }
    set tracks [lmap track $tracks { if {$track < $origin} continue; set track }]
    if {[llength $tracks] < 2} { error "rules: no $name tracks in the core" }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    for {set start 0} {$start < [llength $tracks]} {incr start $reserved_period} {
        set end [expr {min($start + $reserved_tracks, [llength $tracks]) - 1}]
        lappend bands [list $name [$layer getDirection] \
            [expr {[lindex $tracks $start] - $pitch / 2}] [expr {[lindex $tracks $end] + $pitch / 2}]]
    }
}

proc check_bands {net boxes} {
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni $::reserved_layers} continue
        foreach band $::bands {
            lassign $band band_layer direction low high
            if {$band_layer ne $layer} continue
            if {$direction eq "HORIZONTAL"} {
                set inside [expr {$y0 < $high && $low < $y1}]
            } else {
                set inside [expr {$x0 < $high && $low < $x1}]
            }
            if {$inside} {
                add_exception bands "[$net getName]: [box_text {*}$box] in the band [um $low] to [um $high]"
            }
        }
    }
}

set routed_nets 0
if {"bands" in $judged} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_bands $net [special_boxes $net]
        } else {
            if {[$net getWire] ne "NULL"} { incr routed_nets }
            check_bands $net [wire_boxes $net]
        }
    }
}

# Clock layers: every core_clk net that drives a buffer or a gate stays on M5 to M7
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pattern $::register_cells {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "rules: no core_clk port net" }
set upper {}
set pending [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_cell 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_sink $iterm]} continue
        set drives_cell 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $upper} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$drives_cell && $net ni $upper} { lappend upper $net }
}

proc pin_windows {net} {
    set margin [expr {round($::pin_access_um * $::dbu)}]
    set windows {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $windows
}

set clock_state "not judged"
set unrouted [lmap net $upper { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {"clock" ni $judged} {
    puts "clock: not judged, not asked for"
} elseif {[llength $unrouted] == [llength $upper]} {
    puts "clock: not judged, no upper core_clk net is routed ([llength $upper] found)"
    set clock_state "asked for but not judged"
} else {
    set clock_state "judged"
    foreach name $unrouted { add_exception clock "$name has no routing" }
    foreach net $upper {
        set windows [pin_windows $net]
        foreach box [wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            if {$layer in $clock_layers} continue
            set level [[$tech findLayer $layer] getRoutingLevel]
            set pin_access 0
            if {$level < [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]} {
                foreach window $windows {
                    lassign $window w0 v0 w1 v1
                    if {$x0 >= $w0 && $y0 >= $v0 && $x1 <= $w1 && $y1 <= $v1} { set pin_access 1; break }
                }
            }
            if {!$pin_access} { add_exception clock "[$net getName]: [box_text {*}$box]" }
        }
    }
}

# Result
set scope [dict create padding "$padded padded cells" bands "$routed_nets routed signal nets and the supply" \
    clock "[llength $upper] upper core_clk nets"]
set summary {}
set failed 0
foreach rule {padding bands clock} {
    set count [llength [dict get $exceptions $rule]]
    if {$rule eq "clock" && $clock_state ne "judged"} {
        lappend summary "clock $clock_state"
        if {$clock_state ne "not judged"} { set failed 1 }
    } elseif {$rule ni $judged} {
        lappend summary "$rule not judged"
    } else {
        lappend summary "$rule $count exceptions ([dict get $scope $rule])"
        if {$count} { set failed 1 }
    }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict manufacturability rules on [file tail $database]: [join $summary {, }]"
if {$failed} { exit 1 }
