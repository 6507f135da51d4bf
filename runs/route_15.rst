route_13 to route_15: the 1.25:1 die, early SRAM clocks and scan chains by clock leaf
=====================================================================================

The three runs are whole flows from synthesis to GDS on eight threads, with the die at 283.50 by 226.80 um (1.25:1) and the core unchanged. route_13 (flow at commit 7b23cbc) changes nothing else, so it is route_12 on the new outline and serves as the baseline. route_14 (commit be75453) adds two fixes for the hold buffers that route_13 carries, and broke the logic at three scan chain ends. route_15 (commit 367a8f4) mends that and is the layout that sign-off judges.

Hold buffers
------------

route_13 carries 3,420 hold buffers, 7.2% of its 47,286 standard cells. ``make timing-record`` classes each one by the worst hold path through it at FF:

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 48

   * - class
     - route_13
     - route_15
     - cause
   * - into SRAM inputs
     - 709 (506 pins)
     - 2 (2 pins)
     - The SRAMs need 50 ps of hold on every input. In route_13, 13 of the 18 were clocked from a leaf net, as late as the registers that drive them.
   * - scan shift hops
     - 1,964 (1,664 SI pins)
     - 256 (216 SI pins)
     - A hop's data path is the flop's own clock-to-QN (about 25 ps at FF) and a few um of wire. It must cover the SI hold time (about 6 ps) and the 8 ps hold uncertainty. Between two leaf nets, the 5% derate on the clock paths below their common buffer adds up to about 20 ps, and such hops fail.
   * - synchronizer
     - 4 (1 pin)
     - 4 (1 pin)
     - ``scan_in[2]`` drives the SI of ``u_core_reset_sync.stage_1`` directly, with a zero minimum input delay.
   * - the rest
     - 743 (250 pins)
     - 630 (231 pins)
     - Mostly ``s_axis_tdata`` into the stream-in registers (195 pins in route_13). The port's minimum input delay is 0 ps from the mean clock arrival, and the capture registers are clocked up to 20 ps later.
   * - total
     - 3,420
     - 892
     -

The scan chains are stitched by location after global placement, before the tree exists, and 6,008 of their hops crossed from one clock leaf net to another. Since route_14 the flow regroups each chain by leaf net once the tree stands (``flow/scan_order.tcl``). A chain keeps its flops and its ends, its leaves come in the order in which the chain first reached them, and a synchronizer's two stages stay together. 744 hops still cross leaves. The SRAM buffers are removed by clocking every SRAM from a buffer of its own, fed from the tap above it, instead of from the nearest leaf net. Slice 3's SRAMs were already clocked that way in route_13 and needed no hold buffers.

The rest is left as it stands. The stream-in buffers follow from the zero minimum input delay of the port budget, which the block closes for the front end. A larger minimum delay would have to be agreed with the SoC.

route_14
--------

route_14 had 906 hold buffers and +44.9 ps of setup, but the sign-off run ``signoff_05`` found its logic changed:

::

    FAIL  equiv        5 of 6 items passed, 723 s
            fail registers: 13 of 9228 registers' next states differ from the synthesised netlist:
            g_slice[3].u_row_slice.g_stage[3].out_bits[26], g_slice[3].u_row_slice.g_vwr[0].g_group[3].bits[26], ...
    FAIL  gatesim      14 of 24 items passed, 791 s

The reorder finds each chain's end by walking back from ``scan_out`` through buffers and inverters. In three chains it walked through an inverter that also drove logic (``_51810_``, which carries ``g_slice[3].u_row_slice.g_row[3].bits[26]`` to the VWRs), and moving the chain's end then moved that inverter onto another flop. The walk now stops at any cell with more than one sink. The reorder also compares the driver of every input pin other than SI before and after, and stops the flow on any change. With the old walk that comparison fails on exactly the three inverters (``scan order: _51810_/A moved from g_slice[3].u_row_slice.g_row[3].bits[26]$_DFF_P_/QN to ...``), and with the new one it passes. ``signoff_05`` was stopped at that point and not recorded.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - route_12
     - route_13
     - route_14
     - route_15
   * - die (um)
     - 282.96 x 226.80
     - 283.50 x 226.80
     - 283.50 x 226.80
     - 283.50 x 226.80
   * - setup WNS at SS (ps)
     - +26.8
     - +13.2
     - +44.9
     - +51.1
   * - hold WNS at FF (ps)
     - +7.3
     - +5.5
     - +5.9
     - +6.1
   * - setup WNS at global route, SS (ps)
     - -16.5
     - -75.6
     - -37.6
     - -6.4
   * - standard cells
     - 48,680
     - 47,286
     - 44,980
     - 44,874
   * - hold buffers
     - 3,777
     - 3,420
     - 906
     - 892
   * - SLVT share
     -
     - 7.9%
     - 10.0%
     - 9.8%
   * - wire length (um)
     - 1,161,558
     - 1,141,857
     - 1,133,781
     - 1,136,694
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - detailed route (s)
     - 1,831
     - 1,269
     - 495
     - 459
   * - core_clk insertion at SS, registers (ps)
     -
     - 292.5 to 339.3
     - 294.8 to 341.9
     - 292.7 to 337.0
   * - core_clk insertion at SS, SRAM pins (ps)
     -
     - 268.6 to 333.0
     - 268.0 to 297.3
     - 264.9 to 297.2
   * - skew at the registers, SS (ps)
     - 55.4
     - 46.9
     - 47.2
     - 44.3
   * - skew with the SRAM pins, SS (ps)
     - 71.5
     - 70.7
     - 74.0
     - 72.0

Timing and cell counts are the flow's own after fill, on extracted wires. The clock figures are from the fill stage's clock report, with the late rising edge at SS. route_12's figures are from ``runs/route_12.rst`` and its register skew from ``signoff_04``. Against route_13, setup at SS gains 38 ps, because the setup repair has fewer hold buffers in its way and the SRAM read paths start 37 ps earlier. The detailed route takes under 8 minutes instead of 21, with 2,400 fewer cells to connect.

Clock skew
----------

The registers spread over 44.3 ps, inside the plan's 60 ps target. With the SRAM clock pins the spread is 72.0 ps, inside the 80 ps limit and 12 ps over the plan's target. The spread is there on purpose. The SRAMs are clocked a mean of 37 ps ahead of the registers, which is useful skew twice over. The register to SRAM paths meet the SRAMs' 50 ps hold without buffers, and the read paths, which begin with the SRAM's 218 ps clock-to-output, gain the same time. Removing the spread means clocking the SRAMs from the leaf nets, as route_13 did for 13 of them, which costs about 700 hold buffers (the SRAM class of route_13) and about 40 ps on every read path. We accept the 72 ps. The latest sink, a register of slice 1, is at 337.0 ps, 13 ps inside the 350 ps insertion limit.

Worst paths
-----------

From ``make timing-record`` on route_15's ``final.odb`` with ``final.spef``, one corner a session, in the ``func`` mode. Launch is the startpoint's clock-to-output, logic the cell delays, wire the wire delays, skew the capture less the launch clock arrival with the common-path credit, and budget the port's external delay (all in ps).

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 7 8 61

   * - slack
     - launch
     - logic
     - wire
     - skew
     - path, and the part that dominates
   * - 64.0
     - 75.6
     - 867.7
     - 3.7
     - -41.4
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[30]``, multiplier
   * - 64.6
     - 58.1
     - 886.0
     - 19.2
     - -33.3
     - ``u_sequencer.is_rt_sreg[0]`` to ``u_sequencer.rt_row[9]``, logic (row address adder)
   * - 76.3
     - 57.4
     - 888.8
     - 4.5
     - -26.0
     - ``g_lane[6].u_mac_lane.partial_negate[0]`` to ``product[30]``, multiplier
   * - 76.6
     - 75.6
     - 865.0
     - 3.7
     - -41.4
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[31]``, multiplier
   * - 76.8
     - 75.6
     - 859.1
     - 3.5
     - -41.4
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[29]``, multiplier

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 7 8 61

   * - slack
     - launch
     - logic
     - wire
     - skew
     - path, and the part that dominates
   * - 7.9
     - 23.1
     -
     - 0.1
     - 0.3
     - ``g_lane[2].u_mac_lane.ac_clear`` to the SI of ``product[29]``, scan shift hop
   * - 8.9
     - 27.0
     -
     - 0.1
     - 4.0
     - ``g_lane[0].u_mac_lane.ac_clear`` to the SI of ``ac_accumulate``, scan shift hop
   * - 9.0
     -
     - 34.7
     - 12.6
     -
     - ``s_axis_tdata[73]`` to ``u_stream_in.g_data[2].spare_bits[9]``, through its hold buffers
   * - 9.3
     - 26.9
     -
     - 0.1
     - 3.4
     - ``u_host_bridge.payload_wdata[25]`` to the SI of ``payload_wdata[31]``, scan shift hop
   * - 9.5
     - 25.2
     -
     - 0.1
     - 0.1
     - ``g_lane[6].u_mac_lane.partial_negate[1]`` to the SI of ``partial[17]``, scan shift hop

route_13's worst setup paths were the same kinds at +15.0 (``rt_sreg`` to ``rt_row[9]``), +17.6 (``m_axis_tready`` into ``u_stream_out.read_req``), +18.0 and +18.3 (multiplier) and +20.7 ps (``is_sc_dst`` to ``u_scalar_rf.sreg``). Its worst hold paths were five scan shift hops from +5.5 to +7.9 ps.

The worst setup path is now the lane multiplier's product sum: the Booth partial products are registered, and their sum into the 32-bit product register runs through a chain of 20 full adders, 868 ps of cells. The row address adder of the sequencer (nine full-adder stages, 886 ps of cells) follows. Both are logic with 64 ps in hand at SS, and the wire is under 20 ps on each. If timing had to improve, we would map the multiplier's sum and the row address adder to a faster carry structure than the full-adder ripple that synthesis chose. The stream-out port path (``m_axis_tready`` into ``read_req``), worst in route_14 at +43.8 ps, is now past the fifth path. It passes two hold buffers from the port's zero minimum delay and a four-stage full-adder chain, and computing ``read_req`` a cycle ahead for both values of ``tready`` would take the adders off the port path. The worst hold paths are scan shift hops at +8 to +9.5 ps, above the 5 ps that the repair keeps.

Not checked here
----------------

The flow's timing uses its own extraction, with both corners from one set of rules. Sign-off extracts again and judges the layout on its own (``runs/signoff_06.rst``). Figures through the SRAMs rest on their single typical view and are estimates.
