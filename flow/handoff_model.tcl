# Timing model of the routed block in one mode at one corner

source flow/settings.tcl
source flow/setup.tcl
source flow/handoff_sdc.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "timing model: one corner per session, not '$corner'" }
set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

read_def $::env(HANDOFF_DEF)
source $platform_dir/setRC.tcl
read_spef $out/${design_top}_$corner.spef

# Constraints
#
# The model is written without the driving cells of the inputs. The timer counts the
# clock port's driving cell into every arc of the model, which makes hold at the SoC
# look about 25 ps better than flat timing does.
if {![llength $::env(HANDOFF_SDC)]} { error "no constraints for the $mode mode" }
set ::clock_tree_built 1
set dropped [read_sdc_without set_driving_cell $::env(HANDOFF_SDC) $work ${mode}_$corner]
puts "timing model: $dropped set_driving_cell lines left out"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Timing model
set name ${design_top}_${mode}_$corner
write_timing_model -library_name $name -cell_name $design_top $out/$name.lib
