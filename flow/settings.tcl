# Flow settings, by stage

# Floorplan
set design_top rawang_dsp
set target_utilization 0.48
set aspect_ratio 1.25
set core_margin 1.08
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

# Scan
set core_chain_count 15
set scan_chain_count 16
