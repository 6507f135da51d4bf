# Floor geometry read back from the placed macros (database units)

proc floor_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    set slice_zero_spine [$core xMax]
    set slice_three_east [$core xMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![regexp {g_slice\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} $name -> slice bank]} continue
        set box [$inst getBBox]
        if {$bank >= 2} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
        if {$slice == 0 && $bank == 0} { set slice_zero_spine [$box xMax] }
        if {$slice == 3 && $bank == 1} { set slice_three_east [$box xMin] }
    }
    set halo [expr {round($::macro_halo * $dbu)}]
    dict create \
        core_left [$core xMin] core_bottom [$core yMin] core_right [$core xMax] core_top [$core yMax] \
        south_top $south_top north_bottom $north_bottom halo $halo \
        band_bottom [expr {$south_top + $halo}] band_top [expr {$north_bottom - $halo}] \
        band_middle [expr {($south_top + $north_bottom) / 2}] \
        column_east [expr {[$core xMin] + round(($::west_column_width - $::macro_halo) * $dbu)}] \
        slice_zero_spine $slice_zero_spine slice_three_east $slice_three_east
}
