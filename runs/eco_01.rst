eco_01: the release 1.1 ECO on route_15, cone transfer, placement and routing trials
===================================================================================

These runs apply the saturation-flag patch to the routed ``route_15`` database, stage by stage (``doc/eco_1.1.rst``). They decided the cone transfer, the placement of the new cells and the routing of the ECO. Each ran on eight threads, the route trials in scratch folders beside ``build/eco``.

Patch size and cone transfer
----------------------------

Synthesis of the patched RTL with the release script gives 36,979 cells against 36,871 for release 1.0, 108 more, of which 32 are the new flops. The changed registers are the 32 new flops and ``rsp_rdata[15:0]``. Their fan-in cones hold 3,758 cells in the patched netlist, most of them the accumulator adders of the lanes' event flops, and 1,005 cells in ``route_15``.

``scripts/eco_cones.py`` simulates both netlists with 131,072 shared random patterns. Half of them set whole buses at once, so that a decode of one register offset is hit often enough. The first trial, with 65,536 patterns drawn bit by bit, found only 8 of the 16 changed ``rsp_rdata`` bits. The transfer copies 398 gates and reuses 694 routed nets, among them the accumulator overflow condition of every lane, so no adder is copied. The sweep then removes 268 gates of the old read multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - count
   * - gates copied
     - 398
   * - flops added (SDFHx1)
     - 32
   * - routed nets reused as cone inputs
     - 694
   * - gates swept
     - 268
   * - nets whose pins changed
     - 1,188

Bounds of the frozen goals
--------------------------

The goals were set from these figures before the layout runs. No start cell may move or change size. Cells added are bounded by the 430 cells of the transfer and two repair buffers for each new flop, 494 in all, rounded up to 500. Cells removed are bounded by the 1,005 cells of the old cones, the most that the sweep can take. Nets rerouted are bounded at twice the 1,188 nets whose pins change, 2,400, to allow the router to move neighbours.

Placement and routing trials
----------------------------

Every trial kept the start cells locked and put the new flops at the centre of the start cells that their own new gates tie them to, so that an event flop stays in its lane and a flag beside the register block. The incremental global route then routed the changed nets, and the detailed router was called on the result.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - placement of the new gates
     - markers left
     - notes
   * - centre of connected cells
     - 585
     - global overflow 376; a second call 158, rerouting the nets at the markers 165
   * - moved to bins under 45% fill
     - not routed
     - global overflow 474, wires 14% longer
   * - keep-out of 6 um around macros
     - 597
     - global overflow 515
   * - sites of the swept gates, 2 um keep-out around macros
     - 602
     - global overflow 376
   * - sites of the swept gates, out of the SRAM pin columns (8 um in, 3 um out)
     - 118
     - best; a further call 148
   * - the same with wider columns (12 um in, 5 um out)
     - 587
     -
   * - 118-marker route, 2,211 nets near the markers routed again on their guides
     - 91
     - does not close

The router's own summary names the cause of the markers that stay: ``more nets than tracks`` and ``an obstruction takes the tracks`` at x = 77.1 to 77.7 um, y = 115 to 138 um. That is the pin column of slice 0's east SRAMs, where a pair of M5 power straps (x = 77.25 and 77.44 um) and their via stacks leave few M2 and M4 tracks, and the new read multiplexer's wires must cross it. The router's advice, a lower density or a larger die, is not open to an ECO.
