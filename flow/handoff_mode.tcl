# Constraints of one mode as they stand on the routed block

source flow/settings.tcl
source flow/setup.tcl

set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

read_def $::env(HANDOFF_DEF)
source $platform_dir/setRC.tcl
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scene $out/${design_top}_$corner.spef
}

# Port budgets are taken from the mean clock arrival over both corners, so the reference
# register that the written file names serves the slow and the fast corner alike.
if {![llength $::env(HANDOFF_SDC)]} { error "no constraints for the $::env(SIGNOFF_MODE) mode" }
set ::clock_tree_built 1
foreach source $::env(HANDOFF_SDC) { read_sdc $source }

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The writer names the first library that holds the driving cell, which is the slow one.
# The library is taken out again, so that the driver comes from the corner being timed.
set written $work/${design_top}_$mode.written.sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
puts "constraints: library left out of $drivers set_driving_cell lines"
set channel [open $out/${design_top}_$mode.sdc w]
puts -nonewline $channel $text
close $channel
