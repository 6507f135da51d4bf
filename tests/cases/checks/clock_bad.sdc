# Clock and derates of the functional mode, in ps
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
