# Release 1.2 ECO, stage 3, first step: the placed database with the touched nets unrouted,
# written as the DEF from which route_held.tcl builds its scratch design

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl
source eco/settings.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/2_place.odb
set block [ord::get_db_block]
set clock_nets [lmap net [apply_clock_rule] { $net getName }]

set handle [open $eco_dir/touched.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

set count 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $clock_nets} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
}
puts "eco: $count touched nets unrouted"
file mkdir $eco_dir/route
write_def $eco_dir/route/placed.def
