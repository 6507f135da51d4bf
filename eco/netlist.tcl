# Release 1.1 ECO, stage 1: the patched logic joined to the routed release 1.0 database

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Edits written by scripts/eco_cones.py
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

proc eco_begin {} {
    set ::eco_cells {}
    set ::eco_flops {}
    set ::touched {}
}

proc eco_end {} {}

proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::touched $name
}

proc eco_flop {name master clock args} {
    set inst [odb::dbInst_create $::block [find_master [scan_twin $master]] $name]
    foreach {pin net} $args { [$inst findITerm $pin] connect [find_net $net] }
    lappend ::eco_flops $name
}

proc eco_cell {name master args} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect [find_net $net]
        lappend ::touched $net
    }
    lappend ::eco_cells $name
}

proc eco_connect {sink pin index net} {
    set inst [$::block findInst $sink]
    if {$inst eq "NULL"} { error "eco: no register $sink" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [find_net $net]
    lappend ::touched $net
}

# Cells whose outputs drive nothing
proc unloaded_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst isPhysicalOnly] || [$master isSequential]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set loaded 1 }
            }
        }
        if {$outputs && !$loaded} { lappend found [$inst getName] }
    }
    return $found
}

set unloaded_before [unloaded_cells]
source $eco_dir/cones/edits.tcl

# Sweep of the gates that the change leaves without loads
set swept {}
set swept_sites {}
set emptied_candidates {}
while {1} {
    set dead {}
    foreach name [unloaded_cells] {
        if {$name ni $unloaded_before} { lappend dead $name }
    }
    if {![llength $dead]} break
    foreach name $dead {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend emptied_candidates [$net getName] }
        }
        lappend swept_sites [list $name [[$inst getMaster] getWidth] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
        lappend swept $name
    }
}
# A net that only lost a load keeps its wires, which end where the swept pin was.
set emptied 0
foreach name [lsort -unique $emptied_candidates] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

puts "eco: [llength $eco_cells] cells and [llength $eco_flops] flops added, [llength $swept] cells swept, $emptied nets emptied"
set handle [open $eco_dir/swept.txt w]
puts $handle [join $swept \n]
close $handle
set handle [open $eco_dir/swept_sites.txt w]
puts $handle [join $swept_sites \n]
close $handle
set handle [open $eco_dir/added.txt w]
puts $handle [join [concat $eco_flops $eco_cells] \n]
close $handle
set handle [open $eco_dir/touched.txt w]
puts $handle [join [lsort -unique $touched] \n]
close $handle

write_db $eco_dir/1_netlist.odb
