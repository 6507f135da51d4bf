# Global placement

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/geometry.tcl

load_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floor [floor_geometry]
dict with floor {}

# Clock domain of a port: every register and gate behind it, through buffers and gates
proc clock_domain {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                lappend found $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [[$output getMTerm] getName] ne "QN" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
        }
    }
    return $found
}

# Members must stay in their box, and other cells may still enter it, so that unnamed
# logic and later buffers can follow the registers.
proc guide_region {name box members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set members [lsort -unique $members]
    foreach inst $members { $region addInst $inst }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f um" $name [llength $members] \
        {*}[lmap value $box { expr {double($value) / $::dbu} }]]
}

# Gates that feed the given cells and nothing else, back to registers, macros and ports.
# Synthesis leaves these unnamed, so they are found from the netlist.
proc feeding_gates {cells} {
    set inside [dict create]
    foreach inst $cells { dict set inside [$inst getName] 1 }
    set candidates [dict create]
    set front $cells
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    set name [$gate getName]
                    if {[dict exists $inside $name] || [dict exists $candidates $name]} continue
                    if {[[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
                    dict set candidates $name $gate
                    lappend next $gate
                }
            }
        }
        set front $next
    }

    # Drop any gate that also drives a cell outside, until none is left
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name gate} $candidates {
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set other [[$load getInst] getName]
                    if {$load ne $output && ![dict exists $inside $other] && ![dict exists $candidates $other]} {
                        dict unset candidates $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $candidates $name]} break
            }
        }
    }
    return [dict values $candidates]
}

# Host interface in the south of the west column, beside the AHB pins
set host_cells [concat [clock_domain hclk] [instances_matching $host_patterns]]
set host_box [list $core_left $core_bottom $column_east [expr {$south_top - $halo}]]
if {$host_gates eq "region"} {
    set host_cells [concat $host_cells [feeding_gates $host_cells]]
}
guide_region host $host_box $host_cells

# Sequencer and its neighbours below the control store, stream in beneath them at the west edge
set west_end [expr {$slice_zero_spine + round($west_end_reach * $dbu)}]
guide_region sequencer [list $core_left $band_middle $west_end $band_top] \
    [instances_matching $sequencer_patterns]
guide_region stream_in [list $core_left $band_bottom $west_end $band_middle] \
    [instances_matching $stream_in_patterns]

# Stream out at the east end, past slice 3's spine
set east_end [expr {$slice_three_east - round($east_end_reach * $dbu)}]
guide_region stream_out [list $east_end $band_bottom $core_right $band_top] \
    [instances_matching $stream_out_patterns]

# Each slice's row logic in the band between the mouths of its spines
foreach inst [$block getInsts] {
    if {![regexp {^g_slice\\?\[(\d)\\?\]} [$inst getName] -> slice]} continue
    if {![[$inst getMaster] isBlock]} {
        lappend slice_cells($slice) $inst
        continue
    }
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    if {$bank == 0} { set spine_west($slice) [$box xMax] }
    if {$bank == 1} { set spine_east($slice) [$box xMin] }
}
set reach [expr {round($spine_reach * $dbu)}]
foreach slice [lsort [array names spine_west]] {
    guide_region slice_$slice [list [expr {$spine_west($slice) - $reach}] $band_bottom \
        [expr {$spine_east($slice) + $reach}] $band_top] $slice_cells($slice)
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A density well above the 48% start keeps each unit's cells together instead of spreading
# them over the whitespace, which would stretch the row bus and the operand wires.
global_placement -density $place_density -timing_driven

# The legalizer keeps every other cell out of a region, which would push the unnamed host
# logic and the clock trunk out of the host column. The regions have done their work once
# the cells are spread, so they go before the first legalization.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] { $region removeInst $inst }
    odb::dbRegion_destroy $region
}

# Outside the host region, global placement puts the host's unnamed gates east of slice 0's
# south bank, and their wires to the host registers then cross that macro's address pins,
# where detailed routing could not close. Either they join the region (host_gates region),
# or each one left outside moves to the middle of its pins inside the host box, and the
# legalizer spreads them there (host_gates move).
set gates [expr {$host_gates eq "move" ? [feeding_gates [concat [clock_domain hclk] [instances_matching $host_patterns]]] : {}}]
lassign $host_box box_left box_bottom box_right box_top
for {set pass 0} {$pass < 4 && [llength $gates]} {incr pass} {
    set moved 0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        if {$x >= $box_left && $x < $box_right && $y >= $box_bottom && $y < $box_top} continue
        set xs {}
        set ys {}
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $gate} continue
                lassign [[$other getInst] getLocation] ox oy
                if {$ox >= $box_left && $ox < $box_right && $oy >= $box_bottom && $oy < $box_top} {
                    lappend xs $ox
                    lappend ys $oy
                }
            }
        }
        if {![llength $xs]} continue
        set x [expr {min(max(round([tcl::mathop::+ {*}$xs] / double([llength $xs])), $box_left), $box_right - [[$gate getMaster] getWidth])}]
        set y [expr {min(max(round([tcl::mathop::+ {*}$ys] / double([llength $ys])), $box_bottom), $box_top - [[$gate getMaster] getHeight])}]
        $gate setLocation $x $y
        incr moved
    }
    puts "host gates moved into the host box: $moved"
    if {!$moved} break
}

save_stage 3_gplace
