release_1.0: make signoff and make handoff from a clean checkout of commit aa30555
==================================================================================

Release 1.0 was built from a fresh clone of commit aa30555 with an empty ``build/`` folder, by ``make signoff CPUS=0-13 THREADS=8 SIGNOFF_JOBS=6`` and then ``make handoff CPUS=0-13 THREADS=8``. The flow ran from synthesis to GDS in 15 minutes, the sign-off in 55 and the hand-off in about 10. At eight threads the flow repeats exactly, and the rebuilt ``final.def`` is the same file as route_15's (MD5 ``4e4be8aa3d23dc85e553c55d0614224a``), so this run signs off the layout that ``signoff_06`` recorded.

Sign-off
--------

The sign-off command compared its figures with ``runs/signoff.csv`` and ended::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rawang_dsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` did not apply here, because the clean checkout stood in a folder without the locked limits beside it, so the command had nothing to compare. The limits file is the one that ``lock`` passed in ``signoff_06`` and in the ``make ci`` run below, and it has not changed since. Its figures equal those of ``signoff_06``: setup +70.6 ps at SS, hold +7.9 ps at FF, shift setup +751.1 ps, skew 43.6 ps at the registers, IR drop 2.24%, power 110.5 mW, 44,874 placed cells, a die of 64,297.8 um2 and a workload of 0.9697 SIMD operations per cycle. The worst paths in its own reports are the same five multiplier and row-address paths at SS (+70.6 to +83.2 ps) and the same five scan shift hops at FF (+7.9 to +9.4 ps) as in ``runs/signoff_06.rst``.

The project's own checks followed in the same ``make signoff``::

    PASS scan shift on final.v: 16 chains of 337 to 593 flops, 9228 flops, 2324 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 337.0 ps, skew 72.0 ps over 8909 sinks (extracted), SLVT 9.8%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22281 padded cells), bands 0 exceptions (48645 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    floorplan and scan targets: PASS

Hand-off
--------

``make handoff`` wrote the views of the same layout into ``build/handoff/`` and ran their checks. The GDS is a copy of the flow's ``final.gds`` (MD5 ``c0b103bf2b985db61237ad9012d9d722``)::

    PASS build/handoff/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_func_fast: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_shift_slow: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    PASS rawang_dsp_shift_fast: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    FAIL rawang_dsp_func_slow_bad: 2 of 1544 arcs over their bound, 0 other faults
    check-timing-model-bad: failed as it must
    PASS build/handoff/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef
    FAIL build/handoff/work/rawang_dsp_bad.gds: 3 faults
    check-handoff-gds-bad: failed as it must

The timing models against flat timing in OpenSTA, model less flat (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - arc class
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - arcs compared
     - 1,544
     - 1,544
     - 1,540
     - 1,540
   * - most optimistic arc (``scan_in[4]`` hold to ``core_clk``)
     - +0.28
     - +0.11
     - +0.28
     - +0.11
   * - most pessimistic arc (``hwdata`` hold to ``hclk``)
     - -17.59
     - -11.07
     - -17.59
     - -11.07
   * - input arcs to ``core_clk``, most pessimistic
     - -1.00
     - -0.47
     - -1.00
     - -0.47
   * - clock to output, most pessimistic
     - -1.19
     - -0.58
     - -1.19
     - -0.58

The GDS check compared 390 pins (388 signal and 2 supply) with 390 labels and found the 18 SRAM placements of the DEF as 18 references.

CI
--

``make ci`` ran in a clean clone of the same commit with an empty ``HOME``, through ``.ci/run``, in 12 minutes: ``10 passed, 0 failed``, the ``lock`` check of its sign-off function run among them.

Not checked
-----------

The lock comparison of this run was not applicable, as said above. The SRAMs are empty cells in the GDS, so nothing at their pins is checked in layout. Figures through the SRAMs, power and IR drop are estimates, and 160 product bits of the multipliers rest on random simulation in the equivalence check.
