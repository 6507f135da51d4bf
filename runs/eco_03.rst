eco_03: the release 1.1 ECO with the new cells placed by their wire length
==========================================================================

This run is ``eco_02`` (``runs/eco_02.rst``) with two changes at the placement and the route (commit 9eae0f3), on eight threads. It is the layout of release 1.1, judged by the whole sign-off ``signoff_09``.

Cause
-----

In ``eco_02`` the route of the 534 touched nets left 57 markers, nearly all in the column where slice 0's supply straps (M5 at x = 77.38 to 77.50 um, M7 above) cross the logic band between its SRAM rows, with a via stack at every row. A probe of the route's database found 87 touched nets with pins on both sides of the straps and a span that reaches the band. Most join the register block's new gates, which sat on both sides of the straps (a column of them at x = 82.1 um, the edge of the SRAM pin keep-out, and another at x = 70.6 um), to the flag flops at x = 61 um, y = 160 um and the response flops near the host bridge at x = 53 to 64 um, y = 45 to 76 um. Each new flop had been put at the centre of the start cells that its own new gates tie it to, and each gate once at the centre of the cells placed before it, so a flop and its gates could end up on opposite sides of the straps.

Changes
-------

- Placement (``eco/place.tcl``): after the first centres, every new cell, flops included, moves to the mean of the centres of its nets' other pins, with the start cells fixed, for 40 rounds (``relax_rounds`` in ``eco/settings.tcl``). That is a star model of the wire length; scan and clock pins are left out. The snap to swept sites, the SRAM pin keep-out and the legalization are as before.
- Route (``eco/settings.tcl``): ``whole_route_after_markers`` is 0, so the markers of the touched nets' route go to the clear stage and the design is not routed again as a whole.

A trial of the new placement on three threads in a scratch folder had 3 markers after five iterations of the detailed route, against 126 for ``eco_02``, and was stopped there for this run.

Run
---

``make eco-gds ECO_DIR=build/eco_v3 CPUS=12-14 THREADS=8`` built it beside ``eco_02``, whose folder the sign-off ``signoff_08`` was still reading. ``make eco-gds CPUS=0-7 THREADS=8`` in the usual folder then built it again from synthesis and gave the same figures in every stage log: cells, markers, repair rounds, slacks and insertion. The checksums of the second build are ``efc75df5c7fdac21b3f48425cc20ff46`` (``final.def``) and ``ba370cd89bfcb7076bff60fd7244a8b0`` (GDS); those of the first were not taken.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - stage
     - eco_02
     - eco_03
   * - cells placed, filler cells replaced
     - 251, 1,308
     - 251, 1,369
   * - scan hops longer than 60 um, longest
     - 17, 167 um
     - 3, 79 um
   * - new flops within 12 um of their leaf buffer
     - 45 of 49
     - 33 of 49 (farthest 38 um)
   * - nets routed again by the route stage
     - 534, then all 48,513
     - 532
   * - markers after the route
     - 57, then 6 after the whole route
     - 1 (8 minutes)
   * - clear stage
     - two rounds of 11 and 2 nets, 22 minutes
     - one round of 2 nets, 6 minutes
   * - repair before, in the router's timer
     - setup -123.3 ps, hold -7.2 ps, 107 pins over limits
     - setup -25.5 ps, hold -5.1 ps, 87 pins over limits
   * - repair cells added, filler cells replaced
     - 45, 173
     - 18, 58

The one marker after the route was again a short on M2 in the strap column (``_20952_`` and ``_21242_`` at x = 77.3 um, y = 118.6 um), and the clear stage mended it by routing those two nets again.

The router warned in the route and clear stages (``tools/logs/eco_repair.txt``) that its wire to pin ``addr_in[2]`` of ``g_slice[2].u_row_slice.g_bank[0].u_spad_ram.u_macro`` on M4 does not end half the layer's width inside the pin, so a merge with the SRAM's own layout might not join them. The sign-off's ``lvs`` traces the GDS metal to the SRAM's LEF pins (``runs/signoff_09.rst``); the join inside the SRAM's own layout can only be checked at the SoC.

Results
-------

Figures from the fill stage's reports, in the router's timer with both corners loaded; the sign-off figures are in ``runs/signoff_09.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route_15
     - eco_02
     - eco_03
   * - cells (fill and taps excluded)
     - 44,874
     - 45,138
     - 45,111
   * - cells added: transfer, flops, repair
     -
     - 202, 49, 45
     - 202, 49, 18
   * - cells swept
     -
     - 32
     - 32
   * - cell area (um2)
     - 7,384.2
     - 7,422.0
     - 7,419.3
   * - setup at SS, worst (ps)
     - +51.1
     - +22.8
     - +14.2
   * - hold at FF, worst (ps)
     - +6.1
     - +6.9
     - +6.5
   * - ``core_clk`` insertion at the registers, SS (ps)
     - 292.7 to 337.0, mean 317.4
     - 297.6 to 349.5, mean 327.2
     - 294.3 to 338.5, mean 319.2
   * - skew at the registers (ps)
     - 44.3
     - 51.9
     - 44.2
   * - SRAM clock pins (ps)
     - 264.9 to 297.2
     - 272.7 to 306.2
     - 266.3 to 299.1
   * - router markers, pins over limits
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path in the flow's timing is the new ``clamped`` flop of lane 2 (+14.2 ps), through the lane's clamp select and five copied gates, as in ``eco_02`` before its repair. The worst hold paths at FF end at the new response flops ``u_csr.sat_response[1]`` and ``[12]`` (+6.5 and +7.3 ps).

The sign-off counts 3,101 nets rerouted (``runs/signoff_09.rst``), against 532 nets whose pins changed: the detailed router moves sound wires of untouched nets to make way for new ones, so the rerouted count is nearly six times the touched count. The bound of 1,100 was set before the route at twice the touched count, and it stays as it was; the goal is on the pending list.

Weaknesses found
----------------

- The star-model placement does not know the strap columns, and the one marker after the route still fell in slice 0's. A placement that weighs the crossings of such columns, or a route that prefers M6 across them, was not tried.
- 16 of the new flops lie 12 to 38 um from the leaf buffer that clocks them, and the two worst hold paths at FF in sign-off (+5.0 and +5.9 ps) are new scan hops into response flops between two leaf nets.
