# 1 GHz speed grade (release 2.0): core_clk at 1000 ps in the functional mode, which also bounds
# the crossings and the reset input. Read ahead of rawang_dsp.sdc; every other constraint is the
# 900 MHz grade's.
set ::rawang_core_period 1000.0
