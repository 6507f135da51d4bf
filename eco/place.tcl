# Release 1.1 ECO, stage 2: new cells legalized among locked ones, then scan and clock

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/scan_order.tcl
source eco/settings.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/1_netlist.odb
set block [ord::get_db_block]

proc read_list {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

set added [lmap name [read_list $eco_dir/added.txt] { $block findInst $name }]
set touched [read_list $eco_dir/touched.txt]

# Fill out, every start cell locked
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    } elseif {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# Each new cell starts at the centre of the placed cells it connects to.
proc neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A new flop goes to the start cells that its own new gates tie it to, on both sides,
# so that an event flop stays in its lane and a flag beside the register block.
proc tied_start_cells {flop} {
    set found {}
    set seen [dict create $flop 1]
    set queue {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SI SE CLK}} { lappend queue $iterm }
    }
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {[dict exists $seen $peer]} continue
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            dict set seen $peer 1
            if {[$peer isPlaced]} {
                lappend found $peer
            } elseif {[$peer findITerm SI] eq "NULL"} {
                foreach next [$peer getITerms] {
                    if {$input ? [$next isInputSignal] : [$next isOutputSignal]} { lappend queue $next }
                }
            }
        }
    }
    return $found
}

foreach inst $added {
    if {[$inst findITerm SI] eq "NULL"} continue
    set peers [tied_start_cells $inst]
    if {![llength $peers]} { error "eco: [$inst getName] is tied to no start cell" }
    set x 0
    set y 0
    foreach peer $peers {
        lassign [$peer getLocation] px py
        incr x $px
        incr y $py
    }
    $inst setLocation [expr {$x / [llength $peers]}] [expr {$y / [llength $peers]}]
    $inst setPlacementStatus PLACED
}

set waiting {}
foreach inst $added {
    if {![$inst isPlaced]} { lappend waiting $inst }
}
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} { error "eco: [llength $next] new cells connect to nothing placed" }
    set waiting $next
}

# Every new cell, flops too, then moves to the mean of the centres of its nets' other pins,
# with the start cells fixed, and the rounds repeat until the cells settle (a star model of
# the wire length). The first centres alone left the register block's new gates on both
# sides of slice 0's supply straps, and their wires across the straps could not be routed.
# Scan and clock pins are left out, since the chains and the clock are joined afterwards.
for {set round 0} {$round < $relax_rounds} {incr round} {
    foreach inst $added {
        set x 0.0
        set y 0.0
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
            set px 0.0
            set py 0.0
            set count 0
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [[$other getMTerm] getName] in {SI SE}} continue
                lassign [$peer getLocation] ox oy
                set px [expr {$px + $ox}]
                set py [expr {$py + $oy}]
                incr count
            }
            if {!$count} continue
            set x [expr {$x + $px / $count}]
            set y [expr {$y + $py / $count}]
            incr nets
        }
        if {$nets} { $inst setLocation [expr {round($x / $nets)}] [expr {round($y / $nets)}] }
    }
}

# New gates take the sites of the swept ones where one lies near, since the global placement
# put the old read multiplexer where its wires fit. The rest stay at their centres.
set handle [open $eco_dir/swept_sites.txt]
set sites [split [string trim [read $handle]] \n]
close $handle
set reach [expr {round($site_reach * 1000)}]
foreach inst $added {
    if {[$inst findITerm SI] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    set index 0
    foreach site $sites {
        lassign $site name width sx sy
        set gap [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$gap <= $reach && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $index $sx $sy] }
        incr index
    }
    if {$best eq ""} continue
    lassign $best gap index sx sy
    $inst setLocation $sx $sy
    set sites [lreplace $sites $index $index]
}

# The wires into each SRAM's pins run in a column along its pin edge, across the row channel
# too, and leave no tracks there, so new cells are kept out of that column while they are
# legalized. The first ECO route left 500 of its 600 markers in those columns.
set column_inside [expr {round($pin_column_inside * 1000)}]
set column_outside [expr {round($pin_column_outside * 1000)}]
set core [$block getCoreArea]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pin_x [[$iterm getBBox] xMin]
    }
    set pins [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    if {$pins - [$box xMin] < [$box xMax] - $pins} {
        set low [expr {[$box xMin] - $column_outside}]
        set high [expr {[$box xMin] + $column_inside}]
    } else {
        set low [expr {[$box xMax] - $column_inside}]
        set high [expr {[$box xMax] + $column_outside}]
    }
    lappend blockages [odb::dbBlockage_create $block $low [$core yMin] $high [$core yMax]]
}

apply_padding
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Fill that no new cell covers goes back with its name; the gaps are filled at the end.
set boxes {}
foreach inst $added { lappend boxes [$inst getBBox] }
set restored 0
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set covered 0
    foreach box $boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend replaced $name
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: [llength $added] new cells placed, $restored filler cells kept, [llength $replaced] replaced"

# Scan: each new flop after the nearest flop of a chain that stays within one flop of the rest
set chains {}
set total 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set end [chain_end [$block findBTerm "scan_out\[$chain\]"]]
    set members [chain_members $chain $end]
    lappend chains [list $end $members]
    incr total [llength $members]
}
set flops {}
foreach inst $added {
    if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
}
set longest [expr {($total + [llength $flops] + $core_chain_count - 1) / $core_chain_count}]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest chain flop of every new flop on every chain, then hops taken shortest first
proc nearest_member {flop members} {
    set best {}
    foreach member $members {
        set gap [distance $flop $member]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $member] }
    }
    return $best
}

set nearest [dict create]
foreach flop $flops {
    for {set chain 0} {$chain < $core_chain_count} {incr chain} {
        dict set nearest $flop $chain [nearest_member $flop [lindex $chains $chain 1]]
    }
}
set pending $flops
while {[llength $pending]} {
    set best {}
    foreach flop $pending {
        for {set chain 0} {$chain < $core_chain_count} {incr chain} {
            if {[llength [lindex $chains $chain 1]] >= $longest} continue
            lassign [dict get $nearest $flop $chain] gap member
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop $chain $member] }
        }
    }
    lassign $best gap flop chain member
    set pending [lsearch -all -inline -not -exact $pending $flop]
    lassign [lindex $chains $chain] end members
    set position [lsearch -exact $members $member]
    if {$position == [llength $members] - 1} {
        set sink $end
    } else {
        set sink [[lindex $members [expr {$position + 1}]] findITerm SI]
    }
    set hop [$sink getNet]
    $sink disconnect
    [$flop findITerm SI] connect $hop
    $sink connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$member findITerm SE] getNet]
    lappend touched [$hop getName] [[[$flop findITerm QN] getNet] getName] [[[$member findITerm SE] getNet] getName]
    set chains [lreplace $chains $chain $chain [list $end [linsert $members [expr {$position + 1}] $flop]]]
    foreach other $pending {
        set gap [distance $other $flop]
        if {$gap < [lindex [dict get $nearest $other $chain] 0]} { dict set nearest $other $chain [list $gap $flop] }
    }
    puts "eco: [$flop getName] on chain $chain after [$member getName], [expr {$gap / 1000.0}] um away"
}
set lengths [lmap entry $chains { llength [lindex $entry 1] }]
puts "eco: core_clk chain lengths [join $lengths { }]"

# Clock: the nearest leaf buffer of core_clk that no clock gate stands behind
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                lappend leaves $net
            } elseif {[regexp {^BUF} $master]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $next
}
set leaves [lsort -unique $leaves]
foreach flop $flops {
    set best {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gap [distance $flop [$iterm getInst]]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $leaf [$iterm getInst]] }
        }
    }
    lassign $best gap leaf buffer
    [$flop findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    puts "eco: [$flop getName] clocked by [$buffer getName], [expr {$gap / 1000.0}] um away"
}

global_connect
check_placement -verbose

set handle [open $eco_dir/touched.txt w]
puts $handle [join [lsort -unique $touched] \n]
close $handle
set handle [open $eco_dir/replaced_fill.txt w]
puts $handle [join $replaced \n]
close $handle

write_db $eco_dir/2_place.odb
write_def $eco_dir/2_place.def
