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

# Host interface in the south of the west column, beside the AHB pins
set host_cells [concat [clock_domain hclk] [instances_matching $host_patterns]]
guide_region host [list $core_left $core_bottom $column_east [expr {$south_top - $halo}]] $host_cells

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

save_stage 3_gplace
