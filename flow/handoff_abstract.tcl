# LEF abstract, pin order and netlist of the routed block

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

read_def $::env(HANDOFF_DEF)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Abstract
#
# The abstract closes every layer that the block uses over the whole outline. M6 and M7
# are then written again as the outline less the reserved bands, because the SoC routes
# its own nets through those bands and the block keeps them free of metal.
set draft $work/$design_top.draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set text [read $channel]
close $channel

set split [string first "\n  OBS\n" $text]
if {$split < 0} { error "abstract: $draft has no obstructions" }
set pins [string range $text 0 $split-1]
set obstructions [string range $text $split end]

foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set start [expr {$horizontal ? [$die yMin] : [$die xMin]}]
    set end [expr {$horizontal ? [$die yMax] : [$die xMax]}]

    set open {}
    foreach band [reserved_bands] {
        if {[lindex $band 0] eq $name} { lappend open [lrange $band 1 2] }
    }
    if {![llength $open]} { error "abstract: no reserved band on $name" }

    set rects {}
    set edge $start
    foreach band [lsort -integer -index 0 $open] {
        lassign $band low high
        if {$low > $edge} { lappend rects [list $edge $low] }
        set edge [expr {max($edge, $high)}]
    }
    if {$edge < $end} { lappend rects [list $edge $end] }

    set lines ""
    foreach rect $rects {
        lassign $rect low high
        if {$horizontal} {
            set corners [list [$die xMin] $low [$die xMax] $high]
        } else {
            set corners [list $low [$die yMin] $high [$die yMax]]
        }
        append lines "     RECT  [join [lmap value $corners { format %.10g [expr {$value / double($dbu)}] }]] ;\n"
    }
    set pattern "(\n    LAYER $name ;\n)(     RECT \[^\n\]*\n)+"
    if {[regsub -all $pattern $obstructions "\\1$lines" obstructions] != 1} {
        error "abstract: no single obstruction of $name in $draft"
    }
    puts "abstract: $name obstructed in [llength $rects] pieces around [llength $open] reserved bands"
}

set channel [open $out/$design_top.lef w]
puts -nonewline $channel "$pins$obstructions"
close $channel

# Pin order
#
# Pins on the south and north edges count from the west end, pins on the west and east
# edges from the south end. The supply pins lie on the M9 straps inside the outline.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position $y
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position $x
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set position $x
        } else {
            error "pin order: [$bterm getName] is not on an edge of the outline"
        }
        lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName]]
    }
}

set channel [open $out/${design_top}_pins.csv w]
puts $channel "edge,order,pin,layer,position_um"
foreach edge {south east north west} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge position name layer
        puts $channel [format "%s,%d,%s,%s,%.3f" $edge [incr order] $name $layer [expr {$position / double($dbu)}]]
    }
    puts "pin order: $order pins on the $edge edge"
}
close $channel

# Netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$design_top.v
