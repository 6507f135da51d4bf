# Scan: every flop becomes its scan twin before placement

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twin has the same D, CLK and QN, so the flop is rebuilt under its own name with
# those nets, and its scan enable goes to the port. The scan input waits for stitching.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect

save_stage 2_scan
