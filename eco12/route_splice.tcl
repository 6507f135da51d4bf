# Release 1.2 ECO, stage 3, last step: the wiring that the scratch design gave the routed nets,
# copied into the placed database, whose other nets keep their wires as they were

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/2_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set clock_nets [lmap net [apply_clock_rule] { $net getName }]

proc read_list {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}
set routed [read_list $eco_dir/route/routed.txt]

# The touched nets lose their wiring as in route_prepare.tcl, so that a net that the scratch
# design left without wire has none here either.
foreach name [read_list $eco_dir/touched.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $clock_nets} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# A net's wire from the paths that scripts/def_wires.py read from the scratch DEF
set encoder [odb::dbWireEncoder]
proc splice_wire {name paths} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "eco: net $name is not a regular net here" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $::encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        set items [lassign $path layer_name wire_type]
        set layer [$::tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "eco: net $name: no layer $layer_name" }
        $::encoder newPath $layer $wire_type
        foreach item $items {
            switch [lindex $item 0] {
                p { $::encoder addPoint [lindex $item 1] [lindex $item 2] }
                r { $::encoder addRect {*}[lrange $item 1 4] }
                v {
                    set via [$::tech findVia [lindex $item 1]]
                    if {$via ne "NULL"} {
                        $::encoder addTechVia $via
                    } else {
                        set via [$::block findVia [lindex $item 1]]
                        if {$via eq "NULL"} { error "eco: net $name: no via [lindex $item 1]" }
                        $::encoder addVia $via
                    }
                }
            }
        }
    }
    $::encoder end
    incr ::spliced
}

set spliced 0
source $eco_dir/route/wires.tcl
puts "eco: $spliced nets given the scratch design's wiring, of [llength $routed] routed there"

write_db $eco_dir/3_route.odb
write_def $eco_dir/route/spliced.def
