place_03: first placement for the LANES decision
================================================

The RTL at ``LANES`` = 8 was synthesized, placed on the planned floorplan, swapped to scan
flops, stitched and repaired for placement. Timing is at SS (0.63 V, 100 C) with 5% OCV,
10% on the SRAM macros, the specified uncertainty and ideal clocks.

Cell counts
-----------

=========================================  ===========
Figure                                     Value
=========================================  ===========
synthesized cells (macros aside)           36,872
registers                                  9,228
cells after placement repair               39,725
added in placement (buffers and sizing)    2,853
tap and end cells                          8,488
SLVT share after repair                    7.4%
=========================================  ===========

The additions so far are the global placer's timing buffers and ``repair_design`` (slew,
capacitance and the ``scan_en`` tree). The hold buffers for the SRAM inputs and the shift
paths, the clock tree and the ties come with the clock tree stage, which the plan puts at
8,000 to 12,000 cells in all.

Floorplan
---------

The core is 280.80 by 224.64 um (63,079 um2). Macros (23,876 um2) and cells at their
scan-twin size (6,438 um2) fill 47.97% of it. Every core_clk chain holds 587 or 588
flops and the hclk chain 337.

Timing
------

=====================  ===========  ===========
Figure                 place_02     place_03
=====================  ===========  ===========
setup WNS (ps)         +20.0        +25.6
setup TNS (ps)         0            0
hold WNS (ps), ideal   +18.6        +18.3
global overflow        0.100        0.100
=====================  ===========  ===========

The worst setup path is inside a lane, from a registered partial product to the product
register::

    Startpoint: u_simd_datapath.g_lane[4].u_mac_lane.partial[2]$_DFF_P_
    Endpoint: u_simd_datapath.g_lane[4].u_mac_lane.product[30]$_DFF_P_
    ...
    20.0   slack (MET)

Run times
---------

On 8 pinned threads: synthesis 12 s, floorplan 3 s, scan swap 1 s, global placement 17 s,
stitching 1 s, the CI checks about 10 s and the equivalence check 20 s. The early sign-off
run on the stitched DEF took 4 min 15 s. The CI part of the flow takes about 5.5 minutes.

What was not checked
--------------------

There is no clock tree, routing or extraction yet, so hold is at ideal clocks and no DRC
count exists. The placement leaves the host logic in the band beside the west column
rather than in the south host column, and the stream-out registers short of the east edge.
