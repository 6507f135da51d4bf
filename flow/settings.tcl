# Flow settings, by stage

# Floorplan
set design_top rawang_dsp
set target_utilization 0.48
set aspect_ratio 1.25
# Core outline fixed at RTL freeze: 48% of the core for macros and scan-sized cells (um)
set frozen_core_width 280.800
set frozen_core_height 224.640
# Die margins around the core: 1.35 um east and west, 1.08 um north and south, so that the
# die is 283.50 x 226.80 um, exactly 1.25:1 on the 0.054 um site and 0.27 um row grid
set core_margin_x 1.35
set core_margin_y 1.08
set west_column_width 26.0
set macro_back_gap 0.216
set macro_halo 2.0
set min_row_width 14.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Manufacturability rules
set padded_pin_count 5
set padding_sites 1
set reserved_layers {M6 M7}
set reserved_tracks 64
set reserved_period 256

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m7_strap_width 0.544
set upper_strap_spacing 0.192
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 20.0

# Placement
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set place_density 0.72

# Placement guidance. The west end reaches this far past slice 0's spine wall, the east end
# starts this far before slice 3's east macro, and a slice's row logic may spread this far
# past its spine's walls (um).
set host_patterns {u_ahb_slave.*}
set sequencer_patterns {u_sequencer.* u_hazard.* u_scalar_rf.* u_agu.* u_control_store.* u_bank_arbiter.*}
set stream_in_patterns {u_stream_in.*}
set stream_out_patterns {u_stream_out.*}
set west_end_reach 0.0
set east_end_reach 4.0
set spine_reach 4.0
# The host's unnamed gates join the host region in global placement (region), or move into the
# host column after it (move)
set host_gates move

# Clock tree. The trunk runs this far east of the core's west edge (um). Skew and slew are in ps.
set clock_estimate_layer M5
set trunk_offset 13.0
set upper_tree_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set leaf_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaf_max_skew 30
set leaf_max_slew 70
set even_max_skew 40
set even_max_slew 60
set macro_buffer_cell BUFx4_ASAP7_75t_SL
set gate_cell_small ICGx1_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L
set clock_rule_name clock_double
set clock_rule_width *2
set clock_rule_spacing *2

# Repair behind the tree (ps)
set setup_margin 10
set hold_margin 5

# Routed ECO
set short_rounds 3

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan
set core_chain_count 15
set scan_chain_count 16

# A speed grade's own settings, read over these (GRADE_SETTINGS names the file)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
