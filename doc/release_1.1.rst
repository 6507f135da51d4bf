Rawang-DSP release 1.1
======================

Release 1.1 adds the per-lane saturation flags (``SAT_FLAGS`` at offset 0x0A0, ``doc/interface.rst``) and the revision byte 0x02 of ``ID`` to release 1.0, as a functional ECO on the routed ``route_15`` layout (``doc/eco_1.1.rst``). The release 1.0 RTL, testbench and flow are unchanged, and ``make`` still rebuilds ``route_15`` exactly (``final.def`` MD5 ``4e4be8aa3d23dc85e553c55d0614224a``, ``runs/eco_02.rst``). The patches in ``eco/`` are applied to a copy under ``build/eco/src``, and the ECO stages in ``eco/`` edit the routed database.

**Release 1.1 is not signed off.** The ECO's own goal on rerouted nets is not met and stands on the pending list (below), so the release run from a clean checkout of the release commit 3f8f297, ``make signoff`` and ``make handoff`` with the locked limits beside it, ended ``SIGNOFF PASS`` for the base configuration and ``SIGNOFF OPEN`` for the ECO configuration on that goal alone, with every own check and the hand-off checks passing (``runs/release_1.1.rst``). Its layout is run ``eco_03`` (``runs/eco_03.rst``), judged by the whole sign-off ``signoff_09`` and again by the release run, which rebuilt it as the same files.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - change
   * - function
     - ``SAT_FLAGS``: bit ``i`` set when lane ``i``'s write-back is clamped by ``sat``, bit ``8+i`` when its accumulator saturates in a MAC or MSU; sticky, cleared by a core reset, a taken START and a write of 1, with a set winning over a clear in the same cycle. ``ID`` reads 0x5244_0208.
   * - RTL (``eco/rtl.patch``)
     - 16 event flops in the lanes, 16 flags and 17 response flops in the register block; the flags and the revision merge behind the response register, so the read multiplexer is unchanged
   * - model and cases (``eco/model.patch``, ``eco/design.patch``)
     - the reference model's clamp flag follows the clamp decision; new cases ``saturation`` and ``saturation_l4``
   * - testbench (``eco/tb.patch``)
     - run ``sat_flags``: each lane's clamp and accumulator saturation, the first cycle in which a read sees a flag, clears by writes of 1 and START, no effect of a write of 0, a set and a clear in one cycle, each reset alone in mid-run and a read right after each reset
   * - layout
     - 269 cells added (202 copied gates, 49 flops, 18 repair buffers), 32 gates swept, no start cell moved or resized; the touched nets routed again, with the neighbours that the router moved; clock tree, M8 and M9 unchanged
   * - sign-off configuration
     - ``signoff/rawang_dsp_eco.toml`` with the same locked limits, the ``[frozen]`` table on ``route_15`` and the ECO's goals
   * - base testbench (release 1.0 too)
     - ``s_axis_tready`` checked at a core reset against the interface specification's Resets table
   * - GDS
     - written without timestamps, so a rebuild gives the same checksum

Sign-off
--------

``signoff_09`` ran the whole sign-off of ``signoff/rawang_dsp_eco.toml`` on ``eco_03`` and ended ``SIGNOFF OPEN rawang_dsp-eco: 28 passed; open: goals`` (``runs/signoff_09.rst``). Every check of the block passed in both modes at every corner: setup at SS +30.4 ps, hold at FF +5.0 ps, shift setup +750.9 ps, and the frozen layout kept its ports, pins, pin order, outline, placement, clock tree, M8 and M9 apart from what ``[frozen]`` lists. The goals cells moved (0), cells resized (0), cells added (269 of at most 350) and cells removed (32 of at most 63) hold; nets rerouted (3,101 of at most 1,100) does not. The project's own checks pass on the ECO layout: scan shift through all 16 chains of the ECO netlist with the 49 new flops, the four-state reset of the patched RTL, the three manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps latest sink, 72.2 ps spread) and the SLVT share, and the floorplan with the placement legal.

Release 1.0's layout was rebuilt exactly and signed off again with the same sign-off command as ``signoff_07`` (``SIGNOFF PASS rawang_dsp: 29 passed``, with ``lock`` judged).

The release run ``release_1.1`` (``runs/release_1.1.rst``) made ``make signoff`` and ``make handoff`` on a clean checkout of commit 3f8f297 with the locked limits beside it: ``SIGNOFF PASS rawang_dsp: 29 passed`` and ``SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals``, with ``lock`` and ``record`` passing in both, both layouts rebuilt as the same files (release 1.1 ``final.def`` MD5 ``efc75df5c7fdac21b3f48425cc20ff46``, GDS ``ba370cd89bfcb7076bff60fd7244a8b0``), every own check passing and the hand-off views passing their checks with the LEF and pin order equal to release 1.0's.

Views
-----

``make handoff`` writes the 1.1 views from the ECO layout that ``signoff/rawang_dsp_eco.toml`` names. The LEF abstract and the pin order are byte for byte those of release 1.0, which ``make check-handoff-same-abstract`` checks; the GDS, netlist, parasitics, timing models and SDC files are new, and the SoC must take them together (``doc/handoff.rst``, Release 1.1). The GDS of release 1.1 has MD5 ``ba370cd89bfcb7076bff60fd7244a8b0``; the ECO stages built the layout twice with the same figures in every stage log, and this checksum is of the second build (``runs/eco_03.rst``). Since the GDS is written without timestamps, release 1.0's GDS also comes out the same on a rebuild, MD5 ``fb2a303b2109fd9b3d4ac45dbd22381d`` (``doc/release_1.0.rst``, GDS checksum).

Pending and known gaps
----------------------

- ``rawang_dsp-eco:goals:nets_rerouted``: 3,101 nets rerouted against the bound of 1,100. The bound was set before the route at twice the touched count, and the router moves sound wires of untouched nets to make way, most of all in the logic band beside the SRAM pin edges of slices 0 and 1, through which the new nets run between the lanes and the register block (``runs/eco_03.rst``). Eight trials of the route and placement (``runs/eco_04.rst``) found none within the bound; given their old wires back, the moved nets meet the new wires in nearly 2,000 markers, so the moves are needed.
- The release run (``runs/release_1.1.rst``) gave ``SIGNOFF OPEN`` for the ECO configuration on the goal above; everything else in it passed.
- The worst setup paths now end at the new event flops of the lanes (+30.4 ps), and the worst hold paths at FF are new scan hops into the response flops (+5.0 ps, 2.9 ps less than release 1.0's worst) (``runs/signoff_09.rst``).
- A host write to an offset from 0x100 to 0xFFF acts on the release 1.0 register at the same offset below 0x100, against the interface specification; found by reading the RTL and not fixed in release 1.1. Release 1.2 fixes it (``doc/release_1.2.rst``).
- The saturation flags' bench gaps: timing at one phase of ``hclk``, the same-cycle rule resting on equal crossing latency for writes and reads, and the 4-lane flags checked by the model and the generated case only.
- Release 1.0's gaps stand (``doc/release_1.0.rst``).
