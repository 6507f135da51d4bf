# Clock trees: core_clk upper tree by hand, leaf trees per tap, hclk in the host column

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/geometry.tcl

load_stage 5_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The platform estimates clock wires at a lower layer's resistance; the tree runs on M5 and up.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floor [floor_geometry]
dict with floor {}
set clock_net [[$block findBTerm core_clk] getNet]

# SRAM clock pins off the tree
#
# The tree builder would put the macros on a tree of their own, with no control over how far
# ahead of the registers they are clocked, so their pins join the upper tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName] is not on core_clk" }
    $iterm disconnect
    lappend macro_clock_pins $iterm
}

# Upper tree
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::upper_tree $inst
    return $output
}

set upper_tree {}
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_x [expr {$core_left + round($trunk_offset * $dbu)}]
set band_width [expr {double($core_right - $core_left)}]
set hub_x [expr {$core_left + $band_width / 2}]

# Root at the pin, trunk north through the host column to a buffer at the band, then east
# along the band to the hub
set net [clock_buffer clock_root $upper_tree_cell $pin_x $core_bottom $clock_net]
set trunk_net [clock_buffer clock_trunk $upper_tree_cell $trunk_x $band_middle $net]

# One-dimensional H-tree: hub to quarters, quarters to eighths, eighths to the eight taps,
# so every tap is the same wire length from the root. The hub is two buffers side by side,
# one for each half of the band, since one buffer on both 70 um arms was the slowest stage.
set tap_nets {}
foreach quarter {0 1} {
    set quarter_x [expr {$core_left + $band_width * (2 * $quarter + 1) / 4}]
    set hub_net [clock_buffer clock_hub_$quarter $upper_tree_cell $hub_x $band_middle $trunk_net]
    set quarter_net [clock_buffer clock_quarter_$quarter $branch_cell $quarter_x $band_middle $hub_net]
    foreach half {0 1} {
        set eighth [expr {2 * $quarter + $half}]
        set eighth_x [expr {$core_left + $band_width * (2 * $eighth + 1) / 8}]
        set eighth_net [clock_buffer clock_eighth_$eighth $branch_cell $eighth_x $band_middle $quarter_net]
        foreach side {0 1} {
            set tap [expr {2 * $eighth + $side}]
            set tap_x [expr {$core_left + $band_width * (2 * $tap + 1) / 16}]
            lappend tap_nets [clock_buffer clock_tap_$tap $tap_cell $tap_x $band_middle $eighth_net]
        }
    }
}

# Sinks to the taps
#
# The logic is not spread evenly along the band, and a tap with more registers gets a deeper
# tree. Sinks are therefore shared out by weight along x (a gate weighs as the registers
# behind it), and each may move at most one tap away from the one above it.
set sinks {}
set total 0
set tap_loads [lrepeat 8 0]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $upper_tree} continue
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $x $weight $iterm]
    incr total $weight
}
set passed 0
foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink x weight iterm
    set inst [$iterm getInst]
    set above [expr {max(0, min(7, int(($x - $core_left) * 8 / $band_width)))}]
    set share [expr {min(7, $passed * 8 / $total)}]
    set tap [expr {max($above - 1, min($above + 1, $share))}]
    incr passed $weight
    $iterm disconnect
    $iterm connect [lindex $tap_nets $tap]
    lset tap_loads $tap [expr {[lindex $tap_loads $tap] + $weight}]
}
puts "cts: sinks per tap $tap_loads"

# Legal sites for the upper tree, which no later step moves or resizes
apply_padding
detailed_placement
foreach inst $upper_tree {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts: %s at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set_dont_touch [lmap inst $upper_tree { $inst getName }]

# Leaf trees
#
# The gated nets get their trees first, and the taps' trees, built after them, balance each
# gate's branch by its levels. Built in one call, the gated branches are not balanced at all.
# Gates are sized up first, so that most drive their 32 registers with one level of buffers.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] eq $gate_cell_small} { replace_cell [$inst getName] $gate_cell }
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend gated_nets [$output getName] }
}
set leaf_options [list -buf_list $leaf_buffers -apply_ndr none -max_skew $leaf_max_skew -max_sink_slew $leaf_max_slew]
clock_tree_synthesis -clk_nets $gated_nets {*}$leaf_options
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] [[[$block findBTerm hclk] getNet] getName]] \
    {*}$leaf_options

# SRAM clock pins, each on a buffer of its own at the pin, fed from the tap above it
#
# The buffer skips the leaf levels, so an SRAM is clocked about 40 ps ahead of the registers
# around it. We keep that as useful skew: the SRAM inputs need 50 ps of hold, which register
# to SRAM paths then meet without hold buffers, and the read paths gain the same time.
set macro_buffers {}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set tap [expr {max(0, min(7, int(($pin_x - $core_left) * 8 / $band_width)))}]
    set name clock_macro_[llength $macro_buffers]
    set net [clock_buffer $name $macro_buffer_cell $pin_x $pin_y [lindex $tap_nets $tap]]
    lappend macro_buffers [$block findInst $name]
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName] on $name from clock_tap_$tap"
}

apply_padding
detailed_placement
foreach inst $macro_buffers { $inst setPlacementStatus FIRM }

# Clock rule: M5 to M7 and the non-default rule on every net that feeds a buffer or gate
apply_clock_rule

save_stage 6_cts
