# Global placement

source flow/settings.tcl
source flow/setup.tcl
source flow/rules.tcl

load_stage 2_scan

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A density well above the 48% start keeps each unit's cells together instead of spreading
# them over the whitespace, which would stretch the row bus and the operand wires.
global_placement -density $place_density -timing_driven

save_stage 3_gplace
