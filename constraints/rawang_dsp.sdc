# Rawang-DSP timing constraints (ps, fF)

# Scan shift runs both clocks at 10 ns and every port at half the period.
set shift_mode 0
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"} {
    set shift_mode 1
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    set shift_mode 1
}

# core_clk: the 900 MHz grade's period in the functional mode, unless a speed grade's file,
# read ahead of this one, sets ::rawang_core_period (ps)
set func_core_period [expr {[info exists ::rawang_core_period] ? $::rawang_core_period : 1111.0}]
set core_period [expr {$shift_mode ? 10000.0 : $func_core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
set host_period [expr {$shift_mode ? 10000.0 : 3333.0}]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set host_edge [at_mean_arrival hclk]

# Stream in, west edge
set stream_in_budget [expr {$shift_mode ? $core_period / 2 : 400.0}]
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_edge -max $stream_in_budget $stream_in_inputs
set_input_delay {*}$core_edge -min 0 $stream_in_inputs
set_output_delay {*}$core_edge -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Stream out, east edge
set stream_out_budget [expr {$shift_mode ? $core_period / 2 : 560.0}]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$core_edge -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max $stream_out_budget $stream_out_outputs
set_output_delay {*}$core_edge -min 0 $stream_out_outputs

# AHB-Lite slave, south edge
set host_budget [expr {$shift_mode ? $host_period / 2 : 1650.0}]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$host_edge -max $host_budget $host_inputs
set_input_delay {*}$host_edge -min 0 $host_inputs
set_output_delay {*}$host_edge -max $host_budget $host_outputs
set_output_delay {*}$host_edge -min 0 $host_outputs

# Scan, south edge: chains 0 to 14 on core_clk, chain 15 on hclk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$host_edge -max [expr {$host_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$host_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host_edge -max [expr {$host_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$host_edge -min 0 [get_ports {scan_out[15]}]

# core_rst_n, southwest corner
#
# The reset is asynchronous at the pin and reaches only the reset synchronizers, one in
# each clock domain. The zero input delay only starts its paths; the bound below is what
# times them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# An asynchronous input is bounded to one core_clk period from the pin.
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not defined for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The host bridge is a four-phase handshake through two-flop synchronizers, with the payload
# held stable while the request is up, so the crossing wires are only bounded to one period.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossing into hclk, bounded the same way.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between the unrelated clocks has no meaning across the synchronizers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold in the other direction, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
