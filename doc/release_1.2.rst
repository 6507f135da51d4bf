Rawang-DSP release 1.2
======================

Release 1.2 makes every offset of the register window that the register table does not list read as 0 and ignore writes with OKAY, whatever the state of the sequencer, and raises the revision byte of ``ID`` to 0x03 (the interface specification, Registers, Register window decode and Revisions). Releases 1.0 and 1.1 took a write at ``0x100k + r`` as a write at ``r`` for ``CTRL``, ``START_PC``, the ring registers and ``PERF_CLEAR``, and the config registers among them took it even while the sequencer ran. The fix is a functional ECO on the routed release 1.1 layout ``eco_03`` (``doc/eco_1.2.rst``). The release 1.0 and 1.1 sources, patches, ECO stages and sign-off configurations are unchanged, and ``make`` still rebuilds both layouts as the same files. The 1.2 patches in ``eco12/`` are applied on top of the 1.1 patches in a copy under ``build/eco12/src``.

**Release 1.2 is not signed off.** Its layout is run ``eco_07`` (``runs/eco_07.rst``). The ECO's own goal on rerouted nets is not met (1,665 against the bound of 1,124 derived before the route) and stands on the pending list. The whole sign-off of its configuration is ``signoff_10`` (below). Release 1.1 is not signed off either, for its own goal on rerouted nets (3,101 against 1,100, ``doc/release_1.1.rst``), and release 1.0 stays signed off. The release run from a clean checkout of commit cd54222 (``runs/release_1.2.rst``) rebuilt releases 1.0 and 1.1 as the recorded files and signed off release 1.0 again, but its point search made another edit of the same size for release 1.2, whose layout therefore differed. The search was then made deterministic, and ``eco_07`` was built with it. A release run of a commit with that fix has not been made.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - change
   * - function
     - offsets 0x100 to 0xFFF, like the other unlisted offsets, read 0 and ignore writes with OKAY in any state; ``ID`` reads 0x5244_0308 (0x5244_0304 with 4 lanes)
   * - RTL (``eco12/rtl.patch``)
     - the register write strobe needs ``haddr[11:8]`` = 0; the revision constant is 0x03. No flop is added or removed.
   * - model and cases (``eco12/model.patch``)
     - the model decodes the listed offsets alone; a generated case ``decode`` writes at aliases of every listed register and at the other unlisted offsets, halted and while a program runs, and checks the responses, the reads at the aliases and every register afterwards
   * - testbench (``eco12/tb.patch``, ``eco12/design.patch``)
     - ``decode`` is played after ``host`` in the ``host`` run; the ``sat_flags`` run sweeps the flag timing at two phases of ``hclk`` against ``core_clk``, in its high and its low half
   * - layout
     - 56 cells added (53 copied by the point search, 3 repair buffers), 49 gates swept, no start cell moved or resized; the 135 touched nets routed again, with the neighbours that the router moved; clock tree, scan chains, M8 and M9 unchanged
   * - flow
     - the point search (``scripts/eco_rectify.py``) in place of the cone copy, and an equivalence stage between the edited netlist and the patched synthesized netlist before placement
   * - sign-off configuration
     - ``signoff/rawang_dsp_eco12.toml`` with the same locked limits, the ``[frozen]`` table on ``eco_03`` and the ECO's goals, derived before the route (``runs/eco_05.rst``)

Sign-off
--------

``signoff_10`` ran the whole sign-off of ``signoff/rawang_dsp_eco12.toml`` on ``eco_07`` and ended ``SIGNOFF OPEN rawang_dsp-eco12 (not signed off): 28 passed; open: goals`` (``runs/signoff_10.rst``). Every check of the block passed in both modes at every corner: setup at SS +31.4 ps, hold at FF +4.98 ps, shift setup +750.8 ps, and the frozen layout kept its ports, pins, pin order, outline, placement, clock tree, M8 and M9 apart from the 49 swept gates that ``[frozen]`` lists. The goals cells moved (0), cells resized (0), cells added (56 of at most 83) and cells removed (49 of at most 49) hold; nets rerouted (1,665 of at most 1,124) does not. The project's own checks on the 1.2 layout: scan shift through all 16 chains of its netlist, the four-state reset of the patched RTL, the three manufacturability rules with no exception, the ``core_clk`` tree (338.6 ps latest sink, 72.2 ps spread) and the SLVT share (9.8%), and the floorplan with the placement legal, all pass. The throughput run gives 0.9697 SIMD operations per cycle.

Release 1.0's layout was rebuilt exactly in the release run of commit cd54222 and signed off again there (``SIGNOFF PASS rawang_dsp: 29 passed``, ``runs/release_1.2.rst``). Release 1.1's layout was rebuilt exactly in the same run. Its sign-off there ended ``SIGNOFF OPEN rawang_dsp-eco: 29 passed; open: goals`` on its own pending goal, as recorded for release 1.1.

Views
-----

``make handoff`` writes the 1.2 views from ``eco_07``, which ``signoff/rawang_dsp_eco12.toml`` names. The LEF abstract and the pin order are byte for byte those of release 1.0; the GDS, netlist, parasitics, timing models and SDC files are new, and the SoC must take them together (``doc/handoff.rst``, Release 1.2). The GDS of release 1.2 has MD5 ``001a553c3566992f5fdd45892ab801a7`` from one build; a rebuild that shows the same checksum has not been made.

Pending and known gaps
----------------------

- ``rawang_dsp-eco12:goals:nets_rerouted``: 1,665 nets rerouted against the bound of 1,124 that was derived before the route (``runs/eco_05.rst``). The route of the 135 touched nets moves about 1,000 untouched neighbours and the clear stage about 250 more, most of them where slice 0's supply strap column crosses the logic band between the register block's new gates and the config registers that they drive. Three draws of the same edit gave 1,472 to 1,665, and holding the neighbours as obstructions left the route unfinished (``runs/eco_06.rst``).
- The release run of a commit with the deterministic point search has not been made, so no clean checkout has yet shown ``eco_07``'s checksums (``runs/release_1.2.rst``).
- Release 1.1's goal on rerouted nets stays missed (3,101 against 1,100), with its pending row and bound as they were.
- The decode case writes six pages of every listed register; the model's tests cover every unlisted offset. An output-ring restart by a same-value write at an alias would not be seen, since ``OUT_COUNT`` stays 0 in the case. The decode case is played in the ``host`` run and the second ``hclk`` phase inside ``sat_flags``, because the sign-off allows 12 bench runs and release 1.1 used them all. In a simulation without delays the second phase guards the bench more than the design (``tests/cases/README.rst`` of the patched copy).
- The point search's own check after its edit uses its own patterns; the equivalence stage before placement is the one that counts.
- Release 1.0's and 1.1's other gaps stand (``doc/release_1.0.rst``, ``doc/release_1.1.rst``).

