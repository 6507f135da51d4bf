Rawang-DSP release 1.2
======================

Release 1.2 makes every offset of the register window that the register table does not list read as 0 and ignore writes with OKAY, whatever the state of the sequencer, and raises the revision byte of ``ID`` to 0x03 (the interface specification, Registers, Register window decode and Revisions). Releases 1.0 and 1.1 took a write at ``0x100k + r`` as a write at ``r`` for ``CTRL``, ``START_PC``, the ring registers and ``PERF_CLEAR``, and the config registers among them took it even while the sequencer ran. The fix is a functional ECO on the routed release 1.1 layout ``eco_03`` (``doc/eco_1.2.rst``). The release 1.0 and 1.1 sources, patches, ECO stages and sign-off configurations are unchanged, and ``make`` still rebuilds both layouts as the same files. The 1.2 patches in ``eco12/`` are applied on top of the 1.1 patches in a copy under ``build/eco12/src``.

**Release 1.2 is signed off.** Its layout is run ``eco_08`` (``runs/eco_08.rst``). The release run from a clean checkout of commit df2bd95 (``runs/release_1.2.rst``) rebuilt releases 1.0, 1.1 and 1.2 as the recorded files and ended ``SIGNOFF PASS rawang_dsp-eco12: 30 passed`` for release 1.2, with every goal of the ECO met, and ``SIGNOFF PASS rawang_dsp`` for release 1.0 again. Release 1.1 is not signed off, for its own goal on rerouted nets (3,101 against 1,100, ``doc/release_1.1.rst``); its pending row and bound stand as they were.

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
     - 58 cells added (53 copied by the point search, 5 repair buffers), 49 gates swept, no start cell moved or resized; 489 nets rerouted: the touched nets, the nets freed around the pins of new cells and around two markers, and the repair buffers' nets; clock tree, scan chains, M8 and M9 unchanged
   * - flow
     - the point search (``scripts/eco_rectify.py``) in place of the cone copy; an equivalence stage between the edited netlist and the patched synthesized netlist before placement; a route stage that holds every other net as special wiring in a scratch design and splices the routed nets' wiring back, checked word for word (``eco12/route_held.tcl``, ``scripts/def_wires.py``)
   * - sign-off configuration
     - ``signoff/rawang_dsp_eco12.toml`` with the same locked limits, the ``[frozen]`` table on ``eco_03`` and the ECO's goals, derived before the route (``runs/eco_05.rst``)

Sign-off
--------

The whole sign-off of ``signoff/rawang_dsp_eco12.toml`` on ``eco_08`` in the release run of commit df2bd95 ended ``SIGNOFF PASS rawang_dsp-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (``runs/release_1.2.rst``). Every check passed in both modes at every corner: setup at SS +31.0 ps, hold at FF +5.38 ps (release 1.1: +4.99 ps), shift setup +750.6 ps, skew 42.4 ps at the registers, and the frozen layout kept its ports, pins, pin order, outline, placement, clock tree, M8 and M9 apart from the 49 swept gates that ``[frozen]`` lists. The goals: cells moved 0 (at most 0), cells resized 0 (at most 0), cells added 58 (at most 83), cells removed 49 (at most 49), nets rerouted 489 (at most 1,124). The project's own checks on the 1.2 layout passed in the same run: scan shift through all 16 chains of its netlist, the four-state reset of the patched RTL, the three manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps latest sink, 72.2 ps spread) and the SLVT share (9.8%), and the floorplan with the placement legal. The throughput run gives 0.9697 SIMD operations per cycle.

The earlier layouts ``eco_05`` and ``eco_07`` missed the bound on rerouted nets (1,534 and 1,665), and ``eco_07``'s whole sign-off ``signoff_10`` ended ``SIGNOFF OPEN`` on that goal (``runs/signoff_10.rst``). A whole sign-off of ``eco_08`` in the working tree, ``signoff_11``, was cut off by the machine's shutdown before its verdict (``runs/signoff_11.rst``).

In the same release run release 1.0's layout was rebuilt exactly and signed off again (``SIGNOFF PASS rawang_dsp: 29 passed``), and release 1.1's layout was rebuilt exactly; its sign-off there ended ``SIGNOFF OPEN rawang_dsp-eco: 29 passed; open: goals`` on its own pending goal, as recorded for release 1.1.

Views
-----

``make handoff`` writes the 1.2 views from ``eco_08``, which ``signoff/rawang_dsp_eco12.toml`` names. The LEF abstract and the pin order are byte for byte those of release 1.0; the GDS, netlist, parasitics, timing models and SDC files are new, and the SoC must take them together (``doc/handoff.rst``, Release 1.2). The GDS of release 1.2 has MD5 ``9f47e15c831446616a50d0c6f61e6092``, the same in the working tree (``runs/eco_08.rst``) and in the release run.

Pending and known gaps
----------------------

- No row of release 1.2 is pending. Release 1.1's goal on rerouted nets stays missed (3,101 against 1,100), with its pending row and bound as they were.
- The decode case writes six pages of every listed register; the model's tests cover every unlisted offset. An output-ring restart by a same-value write at an alias would not be seen, since ``OUT_COUNT`` stays 0 in the case. The decode case is played in the ``host`` run and the second ``hclk`` phase inside ``sat_flags``, because the sign-off allows 12 bench runs and release 1.1 used them all. In a simulation without delays the second phase guards the bench more than the design (``tests/cases/README.rst`` of the patched copy).
- The point search's own check after its edit uses its own patterns; the equivalence stage before placement is the one that counts.
- The held route frees nets by distance from the pins of new cells and from markers, in at most three rounds; a larger edit may need more, and the stage then stops with an error (``runs/eco_08.rst``).
- Release 1.0's and 1.1's other gaps stand (``doc/release_1.0.rst``, ``doc/release_1.1.rst``).
