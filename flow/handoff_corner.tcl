# Parasitics of the routed block at one corner

source flow/settings.tcl
source flow/setup.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "parasitics: one corner per session, not '$corner'" }
set out $::env(HANDOFF_DIR)
file mkdir $out

read_def $::env(HANDOFF_DEF)
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design_top}_$corner.spef
