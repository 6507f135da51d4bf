# Parasitics and timing model of the routed block at one corner

source flow/settings.tcl
source flow/setup.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "timing model: one corner per session, not '$corner'" }
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

read_def $::env(HANDOFF_DEF)
source $platform_dir/setRC.tcl

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design_top}_$corner.spef
read_spef $out/${design_top}_$corner.spef

# Constraints
#
# The model is written without the driving cells of the inputs. The timer counts the
# clock port's driving cell into every arc of the model, which makes hold at the SoC
# look about 25 ps better than flat timing does.
if {![llength $::env(HANDOFF_SDC)]} { error "no constraints for the $::env(SIGNOFF_MODE) mode" }
set ::clock_tree_built 1
set dropped 0
foreach source $::env(HANDOFF_SDC) {
    set channel [open $source]
    set text [read $channel]
    close $channel
    incr dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
    set copy $work/[file rootname [file tail $source]]_$corner.sdc
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $copy
}
puts "timing model: $dropped set_driving_cell lines left out"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Timing model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out/${design_top}_$corner.lib
