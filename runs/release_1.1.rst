release_1.1: make signoff and make handoff from a clean checkout of commit 3f8f297
==================================================================================

Release 1.1 was built from a fresh clone of commit 3f8f297 with an empty ``build/`` folder and an empty ``HOME``, in a folder that has the locked limits beside it, so that the sign-off's ``lock`` check was judged in both configurations. The commands were ``make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=6`` and then ``make handoff CPUS=0-7 THREADS=8``; ``make signoff`` exited 0 and ``make handoff`` exited 0. The later commits change only records, documents, the wording of the pending row, and an analysis script with its bad input (``runs/eco_04.rst``); none of them touches the RTL, the patches, the flow, the ECO stages or the sign-off configurations.

Outcome: **release 1.0 signed off again; release 1.1 not signed off.** The base configuration ended ``SIGNOFF PASS``; the ECO configuration ended ``SIGNOFF OPEN`` on the one pending goal, nets rerouted (3,101 against 1,100). Every other check of both configurations and every own check passed, and the hand-off views and their checks passed with a LEF and pin order identical to release 1.0's.

Times on eight cores of this machine: the base flow from synthesis to GDS took 15 minutes, the base sign-off 55 minutes and its own checks 3, the ECO flow 21 minutes (route 7, clear 7, GDS 3), the ECO sign-off 63 minutes and its own checks 1, and the hand-off 11 minutes; about 2 hours 50 minutes in all.

Rebuilt layouts
---------------

At eight threads both layouts came out as the same files as those recorded:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - MD5 in this run
     - recorded in
   * - release 1.0 ``final.def``
     - ``4e4be8aa3d23dc85e553c55d0614224a``
     - ``runs/release_1.0.rst``, ``runs/signoff_07.rst``
   * - release 1.0 ``final.gds``
     - ``fb2a303b2109fd9b3d4ac45dbd22381d``
     - ``doc/release_1.0.rst`` (GDS checksum)
   * - release 1.1 ``final.def``
     - ``efc75df5c7fdac21b3f48425cc20ff46``
     - ``runs/eco_03.rst``
   * - release 1.1 ``final.gds`` and the hand-off ``rawang_dsp.gds``
     - ``ba370cd89bfcb7076bff60fd7244a8b0``
     - ``runs/eco_03.rst``, ``doc/release_1.1.rst``
   * - hand-off ``rawang_dsp.lef`` of 1.1 and of 1.0
     - ``5b73f942ae0842d5d36c4ee5c0542293``, both
     - ``doc/handoff.rst``

Sign-off of release 1.0
-----------------------

``signoff run signoff/rawang_dsp.toml`` ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  slack        36 of 36 items passed, 1562 s
    PASS  clocks       16 of 16 items passed, 2337 s
    PASS  routing      6 of 6 items passed, 2627 s
    PASS  drc          3 of 3 items passed, 3287 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal ``signoff_07``'s: setup +70.6 ps at SS, hold +7.9 ps at FF, shift setup +751.1 ps, skew 43.6 ps at the registers, IR drop 2.24%, power 110.5 mW, 44,874 placed cells and a workload of 0.9697 SIMD operations per cycle. The own checks that followed::

    PASS scan shift on final.v: 16 chains of 337 to 593 flops, 9228 flops, 2324 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 337.0 ps, skew 72.0 ps over 8909 sinks (extracted), SLVT 9.8%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22281 padded cells), bands 0 exceptions (48645 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    floorplan and scan targets: PASS

Sign-off of release 1.1
-----------------------

``signoff run signoff/rawang_dsp_eco.toml`` ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  frozen       9 of 9 items passed, 590 s
    PASS  lvs          7 of 7 items passed, 920 s
    PASS  slack        36 of 36 items passed, 1697 s
    PASS  clocks       16 of 16 items passed, 2472 s
    PASS  routing      6 of 6 items passed, 3163 s
    PASS  mutants      2 of 2 items passed, 3631 s
    PASS  drc          3 of 3 items passed, 3789 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3101 (at most 1100) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's figures with those that ``signoff_09`` wrote to ``runs/signoff.csv`` and found them equal: setup +30.4 ps at SS, hold +5.0 ps at FF, shift setup +750.9 ps, skew 43.4 ps at the registers, port skew 22.8 ps, clock slew 38.3 ps, power 110.6 mW, 45,111 placed cells, 269 cells added, 32 removed, none moved or resized, and 3,101 nets rerouted. ``frozen`` allowed the 49 new clock sinks and the 32 swept gates that ``[frozen]`` lists and found no other change. The own checks on the ECO's netlist, database and patched RTL::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS manufacturability rules on final.odb: padding 0 exceptions (22397 padded cells), bands 0 exceptions (48882 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    PASS core_clk tree at SS on final.odb: insertion 338.5 ps, skew 72.2 ps over 8958 sinks (extracted), SLVT 9.8%
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    floorplan and scan targets: PASS

Hand-off
--------

``make handoff`` wrote the 1.1 views from the ECO layout into ``build/handoff/`` and the 1.0 abstract into ``build/handoff_1.0/`` for the comparison::

    check-handoff-same-abstract: the LEF and the pin order equal release 1.0's
    PASS build/handoff/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_func_fast: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_shift_slow: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    PASS rawang_dsp_shift_fast: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    FAIL rawang_dsp_func_slow_bad: 2 of 1544 arcs over their bound, 0 other faults
    PASS build/handoff/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef
    FAIL build/handoff/work/rawang_dsp_bad.gds: 3 faults
    check-handoff-gds-bad: failed as it must
    check-handoff-same-abstract-bad: failed as it must

The functional SS model is again most pessimistic on the AHB hold arcs (``hwdata[12]``, 17.5 ps), for the cause given in ``doc/handoff.rst``; in that model every ``core_clk`` arc lies within 1.4 ps of flat timing.

CI
--

``.ci/run`` (``make ci``) passed on clean clones of commits ec18dee and 406da28, record commits after 3f8f297, with an empty ``HOME``: ``11 passed, 0 failed`` each time, the ``lock`` check of its sign-off function runs among them.

Not checked
-----------

The ECO's goal on rerouted nets is open, so release 1.1 is not signed off (``runs/eco_04.rst``). The SRAMs are empty cells in the GDS, so nothing at their pins is checked in layout. Figures through the SRAMs, power and IR drop are estimates, and 159 product bits of the multipliers in the ECO's netlist (160 in release 1.0's) rest on random simulation in the sign-off's comparison of RTL and netlist (``rtl``).
