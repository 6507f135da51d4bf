# Release 1.2 ECO, stage 3, scratch design: the touched nets routed with every other net held
#
# The router moves sound wires of other nets to make way for the nets that it routes, and on
# the release 1.2 edit it moved about eight untouched nets for each net routed (runs/eco_07.rst).
# This scratch design, read from the placed DEF, turns every other routed signal net into a
# special net whose shapes are special wires, which the router neither moves nor routes. Only
# the touched nets and a few freed ones are routed. route_splice.tcl then copies their wiring
# into the real database, whose other nets were never changed.
#
# Freed nets, routed again along with the touched ones:
#   - a net with wire over a pin of a new cell (metal 1, metal 2 or a via 1 within pin_margin),
#     since such wire shuts the pin in;
#   - a net with a via 1 on no pin of its own: it lost a load to the sweep, and its stub would
#     break the minimum area rule;
#   - after a route that leaves markers, the held nets with wire within marker_reach of them.
# Clock nets are never freed: the tree keeps its wires.

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source eco/settings.tcl
source $::env(ECO_HOOKS)

set pin_margin 0.036
set marker_reach 0.5
set held_clear_rounds 3

set eco_dir $::env(ECO_DIR)
set route_dir $eco_dir/route
read_def $route_dir/placed.def
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set clock_nets [dict create]
foreach net [apply_clock_rule] { dict set clock_nets [$net getName] 1 }

proc read_list {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}
proc write_list {path names} {
    set handle [open $path w]
    puts $handle [join $names \n]
    close $handle
}

set touched [dict create]
foreach name [read_list $eco_dir/touched.txt] { dict set touched $name 1 }

# Boxes on a 1 um grid, for the tests of wire against pins and markers
proc box_index {boxes} {
    set index [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set gx [expr {$x1 / $::dbu}]} {$gx <= $x2 / $::dbu} {incr gx} {
            for {set gy [expr {$y1 / $::dbu}]} {$gy <= $y2 / $::dbu} {incr gy} {
                dict lappend index $gx,$gy $box
            }
        }
    }
    return $index
}
proc meets {index x1 y1 x2 y2} {
    for {set gx [expr {$x1 / $::dbu}]} {$gx <= $x2 / $::dbu} {incr gx} {
        for {set gy [expr {$y1 / $::dbu}]} {$gy <= $y2 / $::dbu} {incr gy} {
            if {![dict exists $index $gx,$gy]} continue
            foreach box [dict get $index $gx,$gy] {
                lassign $box a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} { return 1 }
            }
        }
    }
    return 0
}
proc grow {box reach} {
    set r [expr {round($reach * $::dbu)}]
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $r}] [expr {$y1 - $r}] [expr {$x2 + $r}] [expr {$y2 + $r}]]
}
proc inst_box {iterm} {
    set b [$iterm getBBox]
    return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

set pin_boxes {}
foreach name [read_list $eco_dir/added.txt] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pin_boxes [grow [inst_box $iterm] $pin_margin]
    }
}
set pin_index [box_index $pin_boxes]

# The wire of a net as shapes: {R layer x1 y1 x2 y2} or {V via x y bottom x1 y1 x2 y2}
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set vb [$via getBBox]
            lappend shapes [list V $via [expr {[$shape xMin] - [$vb xMin]}] [expr {[$shape yMin] - [$vb yMin]}] \
                [[$via getBottomLayer] getName] {*}$box]
        } else {
            lappend shapes [list R [$shape getTechLayer] {*}$box]
        }
    }
    return $shapes
}

# First hold: every routed signal net but the touched ones, less the freed ones
set held [dict create]
set freed_pin {}
set freed_stub {}
set shape_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    set shapes [wire_shapes $wire]
    set is_clock [dict exists $clock_nets [$net getName]]
    set own_pins [box_index [lmap iterm [$net getITerms] { inst_box $iterm }]]
    set free {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "V"} {
            lassign $shape - - - - bottom x1 y1 x2 y2
            if {$bottom ne "M1"} continue
            if {[meets $pin_index $x1 $y1 $x2 $y2]} { set free pin; break }
            if {![meets $own_pins $x1 $y1 $x2 $y2]} { set free stub; break }
        } else {
            lassign $shape - layer x1 y1 x2 y2
            if {[$layer getName] in {M1 M2} && [meets $pin_index $x1 $y1 $x2 $y2]} { set free pin; break }
        }
    }
    if {$free ne "" && !$is_clock} {
        lappend freed_$free [$net getName]
        odb::dbWire_destroy $wire
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "V"} {
            odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
        }
        incr shape_count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held [$net getName] $shapes
}
puts "eco: [dict size $held] nets held with $shape_count shapes; freed [llength $freed_pin] over new pins,\
    [llength $freed_stub] with a stub"

proc markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set boxes {}
    foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $::dbu)} }]
    }
    if {[llength $boxes] != [regexp -all {violation type} $text]} {
        error "eco: marker report $report has a violation without a box"
    }
    return $boxes
}

proc route_all {report} {
    global_route
    detailed_route -output_drc $report -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers 1] -verbose 1
}

set reports $eco_dir/reports
route_all $reports/3_route_held_drc.rpt
set freed_marker {}
for {set round 1} {1} {incr round} {
    set boxes [markers $reports/3_route_held_$round.rpt]
    puts "eco: [llength $boxes] markers after route $round"
    if {![llength $boxes]} break
    puts "eco: [mend_route_markers] markers left after mending in place"
    set boxes [markers $reports/3_route_held_${round}m.rpt]
    if {![llength $boxes]} break
    if {$round > $held_clear_rounds} { error "eco: markers left after $held_clear_rounds rounds of freeing" }
    set index [box_index [lmap box $boxes { grow $box $marker_reach }]]
    set freed {}
    dict for {name shapes} $held {
        if {[dict exists $clock_nets $name]} continue
        foreach shape $shapes {
            set box [lrange $shape end-3 end]
            if {[meets $index {*}$box]} { lappend freed $name; break }
        }
    }
    foreach name $freed {
        set net [$block findNet $name]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        dict unset held $name
    }
    lappend freed_marker {*}$freed
    puts "eco: round $round frees [llength $freed] held nets near the markers"
    route_all $reports/3_route_held_drc_$round.rpt
}

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
puts "eco: [llength $routed] nets routed, [llength $freed_marker] freed near markers"
write_list $route_dir/routed.txt [lsort $routed]
write_list $route_dir/freed.txt [lsort [concat $freed_pin $freed_stub $freed_marker]]
write_def $route_dir/scratch.def
