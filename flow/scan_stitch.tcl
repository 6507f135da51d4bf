# Scan: stitch 16 chains by location after global placement

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_stage 3_gplace

set block [ord::get_db_block]

# The port whose clock reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop that a first stage feeds, through at most a reset gate and an inverter
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set found {}
        set following {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[$load findITerm SI] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
                }
            }
        }
        if {[llength [lsort -unique $found]] == 1} { return [lindex $found 0] }
        if {[llength $found]} break
        set nets $following
    }
    error "scan: no single next stage behind [$inst getName]"
}

# Scan flops by clock. A synchronizer's first stage travels with its second stage, so no
# chain ends on it and its output feeds nothing but the next stage.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
}
set units(core_clk) {}
set units(hclk) {}
set paired {}
foreach inst $flops {
    set name [$inst getName]
    if {[string match *stage_1* $name]} {
        set partner [next_stage $inst]
        set unit [list $inst $partner]
        lappend paired $partner
    } else {
        set unit [list $inst]
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![info exists units($clock)]} { error "scan: $name is clocked by '$clock'" }
    lappend units($clock) $unit
}
foreach clock {core_clk hclk} {
    set units($clock) [lmap unit $units($clock) {
        if {[llength $unit] == 1 && [lindex $unit 0] in $paired} continue
        list {*}[centre [lindex $unit 0]] $unit
    }]
}

# Each chain runs up the west half of its strip and back down the east half, so that both
# ends stay near the south edge where the scan ports are.
proc order_strip {entries} {
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set west [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    set order {}
    foreach entry [concat $west $east] { lappend order {*}[lindex $entry 2] }
    return $order
}

# core_clk flops go into strips of equal count from west to east, hclk flops into one chain.
set chains {}
set entries [lsort -integer -index 0 $units(core_clk)]
set total 0
foreach entry $entries { incr total [llength [lindex $entry 2]] }
set strip {}
set filled 0
set chain_index 0
foreach entry $entries {
    lappend strip $entry
    incr filled [llength [lindex $entry 2]]
    if {$filled >= round(double($total) * ($chain_index + 1) / $core_chain_count)} {
        lappend chains [order_strip $strip]
        set strip {}
        incr chain_index
    }
}
if {[llength $strip]} { lappend chains [order_strip $strip] }
lappend chains [order_strip $units(hclk)]
if {[llength $chains] != $scan_chain_count} { error "scan: [llength $chains] chains" }

# Old drivers of the scan outputs are tied off in the RTL and go once the port is taken.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || [llength [[$driver getMaster] getMTerms]] > 4} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitching
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_unloaded $old }
    $scan_out connect $net
    set clock [clock_source [[lindex $members 0] findITerm CLK]]
    set line "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    puts $line
    puts $report $line
}
close $report

save_stage 4_stitch
write_verilog $build_dir/4_stitch.v
