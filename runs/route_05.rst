route_05: taps shared out by weight, and the last cuts in insertion delay
========================================================================

From route_04 on, the clock met timing but not its own targets. The taps were uneven (tap 3
carried 1,222 sinks and 4,251 registers behind them, tap 6 31), so tap 3 grew a tree six
levels deep. In route_05 the sinks were shared out by weight along x, a gate counting as the
registers behind it, each at most one tap from the tap above it. Every tap then carried
between 1,084 and 1,128 registers, and the skew fell to 60 ps. The latest sinks still
arrived at 358 ps::

    latest:
      358.501923 u_operand_select.g_group[0].previous_bits[24]$_DFF_P_/CLK

The clock path of that register showed where the time went (SS, late, extracted)::

    clock_root/Y       19.4     clock_quarter_1/Y  36.0    clkbuf_leaf_0    23.9
    clock_trunk/Y      43.8     clock_eighth_2/Y   25.3    clkbuf_leaf_7    30.7
    clock_hub/Y        55.6     clock_tap_4/Y      25.0    clkbuf_leaf_16   27.8
                                                           u_icg/GCLK       15.6

The tree builder gave the gates of a tap as many levels as the free registers had below
their extra buffer (``clock_free_N``), so that buffer, meant to stand in for a gate's
delay, only made the gated branch deeper. We removed it in route_07: free registers and
gates share the tap net again, and the gated nets keep their own trees, built first. In
route_08 the hub became two buffers side by side, one for each 70 um arm, since the single
hub on both arms was the slowest stage.

=========================  ==========  ==========  ==========  ==========
Figure                     route_05    route_06    route_07    route_08
=========================  ==========  ==========  ==========  ==========
upper tree cells           x24/x16f    x16f/x12f   x16f/x12f   x16f/x12f
free-register buffer       yes         yes         no          no
hub                        one         one         one         two
setup WNS SS (ps)          +13.4       +11.7       +12.6       +24.5
hold WNS FF (ps)           +9.1        +7.3        +5.3        +9.8
insertion, latest (ps)     357.7       358.8       343.1       344.4
skew (ps)                  60.2        69.7        66.7        67.0
router markers             1           1           1           1
cells                      48,210      47,527                  47,880
cell area (um2)            7,661.1     7,542.8                 7,615.6
=========================  ==========  ==========  ==========  ==========

Setup on the global route's estimate was -83 to -133 ps in these runs, every time on the
host's read path into ``u_csr.rsp_rdata``, which now gathers the row from four slices
spread along the band. The routed ECO closed it in one or two rounds each time, for example
in route_06::

    [INFO RCX-0910] Routed: setup slack -2.415, total -17.459, hold slack -5.972, pins at or over limits 21.
    [INFO RCX-0911] Round 1 kept: setup slack 9.980, total 0.000, hold slack 9.127, pins at or over limits 0.

route_07 and route_08 ran in a scratch folder beside the main one, on three cores, while
the sign-off of route_06 was running. The route_08 flow was then run again in ``build/flow``
for the sign-off (signoff_02). The skew stays above the plan's 60 ps, within the limit of
80 ps. The SRAMs on buffers of their own are now the earliest sinks (277 ps).
