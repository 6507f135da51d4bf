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
# The fill comes out first, since it leaves no site for a buffer; what no new cell covers goes
# back under its own name afterwards, and the fill stage fills the rest.
set handle [open $eco_dir/added.txt]
set added [split [string trim [read $handle]] \n]
close $handle
set added_set [dict create]
foreach name $added { dict set added_set $name 1 }
set held {}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    if {[dict exists $added_set [$inst getName]] || [$inst isPhysicalOnly]} continue
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
}
puts "eco: [llength $fillers] filler cells taken out"
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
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

# Fill back where no new or repair cell stands, rows indexed by their lower edge
set buffer_set [dict create]
foreach name $buffers { dict set buffer_set $name 1 }
set row_boxes [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added_set [$inst getName]] && ![dict exists $buffer_set [$inst getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_boxes $y [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set covered 0
    if {[dict exists $row_boxes $y]} {
        foreach span [dict get $row_boxes $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set covered 1; break }
        }
    }
    if {$covered} { lappend replaced $name; continue }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored filler cells put back, [llength $replaced] replaced by repair cells"

write_db $eco_dir/4_repair.odb
