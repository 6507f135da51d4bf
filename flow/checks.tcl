# CI checks on a stage: constraints, macros, supplies and reserved tracks

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

set stage $::env(CHECK_STAGE)
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
sta::redirect_string_begin
foreach sdc_file $::env(SDC_FILE) { read_sdc $sdc_file }
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line]} { lappend failures "sdc: $line" }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages \n] {
    if {[string trim $line] ne ""} { lappend failures "timing: $line" }
}

# Macros inside the core, on the grid, apart, and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells sit off the rails, so only the grid and the macros count.
set grid_options [expr {$stage in {5_place} ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# Reserved tracks carry no metal
set tech [[ord::get_db] getTech]
foreach band [reserved_bands] {
    lassign $band name low high
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    set overlap [expr {[$box yMin] < $high && $low < [$box yMax]}]
                } else {
                    set overlap [expr {[$box xMin] < $high && $low < [$box xMax]}]
                }
                if {$overlap} { lappend failures "reserved: [$net getName] on $name in band $low-$high" }
            }
        }
    }
}

set limit 50
foreach failure [lrange $failures 0 $limit] { puts "CHECK FAIL $failure" }
if {[llength $failures] > $limit} { puts "CHECK FAIL ... [llength $failures] in all" }
if {[llength $failures]} { exit 1 }
puts "CHECK PASS $stage: constraints, macros, supplies, reserved tracks"
