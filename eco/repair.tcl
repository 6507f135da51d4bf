# Release 1.1 ECO, stage 4: setup, hold and limits on extracted wires, start cells held

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/3_clear.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_clock_rule
apply_padding

# Start cells keep their place and size, so repair can only add buffers and size new cells.
set handle [open $eco_dir/added.txt]
set added [split [string trim [read $handle]] \n]
close $handle
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst isPhysicalOnly]} continue
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
}
set_dont_touch [get_cells $held]
puts "eco: [llength $held] start cells held"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules

set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![$inst isPhysicalOnly]} { lappend buffers [$inst getName] }
}
puts "eco: repair added [llength $buffers] cells"
set handle [open $eco_dir/repaired.txt w]
puts $handle [join $buffers \n]
close $handle

unset_dont_touch [get_cells $held]
foreach name $held { [$block findInst $name] setPlacementStatus PLACED }

write_db $eco_dir/4_repair.odb
