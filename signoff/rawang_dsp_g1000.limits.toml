# Rawang-DSP cluster, 1 GHz speed grade: the specification's limits for sign-off
# The same block as the 900 MHz grade, with core_clk at 1.000 ns in the functional mode

kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs are bounded by one core_clk period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# stream in, west edge, adjacent digital front end
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# stream out, east edge, channel decoder across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# AHB-Lite slave, south edge; HRESETn is released on an hclk edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.650]
output_ns = [0.0, 1.650]

# scan ports at half the period of their clock
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# static drop is computed with these macro powers added
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

# sustained streaming real FIR, from the workload run's FIGURE line
[[goal]]
figure = "bench_simd_ops_per_cycle"
min = 0.9

# drop-in for the 900 MHz grade: the same 283.50 x 226.80 um die (1.25:1), fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 64298
