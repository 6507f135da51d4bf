# Floorplan: outline, macros, pins, taps, reserved tracks, power grid

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

read_verilog $::env(NETLIST)
link_design $design_top
foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from macros plus cells, with every flop counted at its scan twin's size
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at RTL freeze from this count at the target utilization.
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $macro_area $cell_area $core_width $core_height \
    [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
#
# The west column holds the control store in the north row. Each of the four word slices
# has bank 0 and 1 in the north row and bank 2 and 3 in the south row, data pins facing the
# slice's spine, and the north row flipped so that address, enable and clock face the band.
set ram_width 16.72
set ram_height 84.0
set slice_pitch [expr {($core_width - $west_column_width) / 4}]
set north_row [expr {$core_top - $ram_height}]

proc index_of {name group} {
    if {[regexp "${group}(?:\\\\?\\\[(\\d+)\\\\?\\\]|_(\\d+)_)" $name -> bracketed plain]} {
        return [expr {$bracketed ne "" ? $bracketed : $plain}]
    }
    error "no $group index in $name"
}

set placements {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            set slice [index_of $name g_slice]
            set bank [index_of $name g_bank]
            set slice_left [expr {$core_left + $west_column_width + $slice * $slice_pitch}]
            set slice_right [expr {$slice_left + $slice_pitch - $macro_back_gap}]
            switch $bank {
                0 { lappend placements [list $inst $slice_left $north_row R180] }
                1 { lappend placements [list $inst [expr {$slice_right - $ram_width}] $north_row MX] }
                2 { lappend placements [list $inst $slice_left $core_bottom MY] }
                3 { lappend placements [list $inst [expr {$slice_right - $ram_width}] $core_bottom R0] }
            }
        }
        fakeram_256x64 {
            if {[string match *u_cstore_ram_hi* $name]} {
                set control_high $inst
            } else {
                set control_low $inst
            }
        }
    }
}
# The control store stacks down from the top edge, high half first. The low half's rd_out[0]
# sits one M4 track below its top edge, so the halves are kept two M4 pitches apart to let
# the router reach that pin clear of the high half's obstruction.
set control_height [expr {double([[$control_high getMaster] getHeight]) / $dbu}]
set control_gap [expr {2.0 * [[[$db getTech] findLayer M4] getPitch] / $dbu}]
lappend placements [list $control_high $core_left [expr {$core_top - $control_height}] R180]
lappend placements [list $control_low $core_left [expr {$core_top - 2 * $control_height - $control_gap}] R180]

foreach placement $placements {
    lassign $placement inst x y orient
    set name [$inst getName]
    set limit [[$block getCoreArea] yMax]
    if {$inst eq $control_low} {
        set limit [expr {[[$control_high getBBox] yMin] - round($control_gap * $dbu)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -allow_overlap
    # Snapping the pins to the tracks can push a flush macro past its neighbour or the core edge.
    while {[[$inst getBBox] yMax] > $limit} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -allow_overlap
    }
}

# Keep-outs around the macros, as hard blockages so that global placement sees them too
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Rows, halos and taps. Rows narrower than a tap step are dropped, so that no cell
# can land out of a tap's reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $min_row_width

# Pins
#
# core_clk and core_rst_n sit at the southwest corner. Stream in takes the west edge and
# stream out the east edge, both beside the band; the AHB, hclk and scan pins sit on the
# south edge of the host column.
set band_bottom [expr {$core_bottom + $ram_height + $macro_halo}]
set band_top [expr {$north_row - $macro_halo}]
set host_end [expr {$core_left + $west_column_width}]

place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$core_left + 0.6}] 0.0] \
    -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$core_left + 1.2}] 0.0] \
    -force_to_die_boundary

# A speed grade drops into the same slot, so it copies every signal pin of the reference
# floorplan (PIN_REFERENCE_DEF) instead of placing its own, whose places follow the netlist.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $def_file]
    set text [read $handle]
    close $handle
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} { error "copy_pins: no PINS section in $def_file" }
    set copied 0
    foreach entry [regexp -all -inline -- {- [^;]*;} [string range $text $start $end]] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^- (\S+) } $entry -> name]} { error "copy_pins: unreadable entry $entry" }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $entry -> status x y]} {
            error "copy_pins: pin $name has no shape or no north-facing place"
        }
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL"} { error "copy_pins: no port $name here" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        incr copied
    }
    puts "copy_pins: $copied pins from $def_file"
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
    copy_pins $::env(PIN_REFERENCE_DEF)
} else {
    set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region "left:$band_bottom-$band_top"
    set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region "right:$band_bottom-$band_top"
    set_io_pin_constraint -pin_names [get_ports {hclk hresetn h* scan_*}] \
        -region "bottom:[expr {$core_left + 2.4}]-$host_end"
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Reserved tracks
reserve_tracks

# Power grid
source flow/power.tcl

save_stage 1_floorplan
