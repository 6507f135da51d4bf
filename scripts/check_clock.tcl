# core_clk insertion delay and skew at the slow corner, and the SLVT share

set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set slvt_limit 0.25

set database $::env(CLOCK_DATABASE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
        read_lef $lef_dir/$library.lef
    }
    read_def $database
}
foreach sdc_file $::env(CLOCK_SDC) { read_sdc $sdc_file }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics where the routing has them, else the placement estimate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set failures {}

# Sinks: register and macro clock pins
set sinks [all_registers -clock core_clk -clock_pins]
if {[llength $sinks] == 0} { error "clock: core_clk reaches no register" }
set sink_terms [dict create]
foreach pin $sinks { dict set sink_terms [sta::sta_to_db_pin $pin] 1 }

# The tree is built when a buffer or an inverter stands between the port and every sink.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock: no core_clk port net" }
set pending [list [list [$port getNet] 0]]
set visited [dict create]
set unbuffered 0
set reached 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net buffered
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $sink_terms $iterm]} {
            incr reached
            if {!$buffered} { incr unbuffered }
            continue
        }
        set inst [$iterm getInst]
        set inputs 0
        foreach other [$inst getITerms] { if {[$other isInputSignal]} { incr inputs } }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$buffered || $inputs == 1}]]
            }
        }
    }
}

# Insertion delay and skew over every sink, late arrivals with the derates of the constraints
set latest -1e30
set earliest 1e30
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "clock: no arrival at [get_full_name $pin]" }
    if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
}
set to_ps [expr {[sta::unit_scale time] * 1e12}]
set insertion [expr {$latest * $to_ps}]
set skew [expr {($latest - $earliest) * $to_ps}]

# SLVT share of the standard cells, without physical-only cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]

# Result
if {$reached != [llength $sinks]} {
    lappend failures "the trace from the port reaches $reached of [llength $sinks] sinks"
}
set tree_built [expr {$unbuffered == 0}]
if {!$tree_built} {
    lappend failures "no clock tree: $unbuffered of [llength $sinks] core_clk sinks have no buffer above them"
}
puts [format "core_clk: insertion delay %.1f ps at %s (limit %.0f)" $insertion $latest_pin $insertion_limit_ps]
puts [format "core_clk: earliest sink %.1f ps at %s" [expr {$insertion - $skew}] $earliest_pin]
puts [format "core_clk: skew %.1f ps (limit %.0f)" $skew $skew_limit_ps]
puts [format "core_clk: SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$tree_built && $insertion > $insertion_limit_ps} { lappend failures [format "insertion delay %.1f ps" $insertion] }
if {$tree_built && $skew > $skew_limit_ps} { lappend failures [format "skew %.1f ps" $skew] }
if {$share > $slvt_limit} { lappend failures [format "SLVT share %.1f%%" [expr {100 * $share}]] }
foreach failure $failures { puts "core_clk: $failure" }

set figures [format "insertion %.1f ps, skew %.1f ps over %d sinks (%s), SLVT %.1f%%" \
    $insertion $skew [llength $sinks] $parasitics [expr {100 * $share}]]
if {!$tree_built} { set figures "no tree, $figures" }
if {[llength $failures]} {
    puts "FAIL core_clk tree at SS on [file tail $database]: $figures"
    exit 1
}
puts "PASS core_clk tree at SS on [file tail $database]: $figures"
