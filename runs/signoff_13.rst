signoff_13: first whole sign-offs of releases 1.3 and 2.1
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit e5ad8a7 in the working tree, with the locked limits beside it and an empty build folder. It built release 1.0's floorplan for the pins, then the layouts ``g900_01`` (release 1.3, CPUs 0 to 7) and ``g1000_05`` (release 2.1, CPUs 8 to 14) beside each other, and ran each to its whole sign-off and the project's own checks on the same cores, eight and seven jobs. It took 40 minutes in all, and both sign-offs ended ``SIGNOFF PASS``. ``--record`` wrote each layout's figures to ``runs/signoff.csv``, replacing release 2.0's under ``rawang_dsp_g1000``.

::

    SIGNOFF PASS rawang_dsp_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rawang_dsp_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 (``signoff/rawang_dsp_g900.toml``), with each check's end time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          7 of 7 items passed, 659 s
    PASS  slack        36 of 36 items passed, 996 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  power        4 of 4 items passed, 1257 s
    PASS  clocks       16 of 16 items passed, 1412 s
    PASS  routing      6 of 6 items passed, 1730 s
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  mutants      2 of 2 items passed, 1890 s

Release 2.1 (``signoff/rawang_dsp_g1000.toml``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  slack        36 of 36 items passed, 1118 s
    PASS  clocks       16 of 16 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  mutants      2 of 2 items passed, 1885 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 1.3 (``g900_01``)
     - 1.2 (``eco_08``)
     - 2.1 (``g1000_05``)
     - 2.0 (``g1000_04``)
   * - setup slack, worst of both modes and every corner
     - +20.7 ps (SS, ``perf_count`` carry)
     - +31.0 ps
     - +12.9 ps (SS, product sum of lane 4)
     - +20.7 ps
   * - hold slack, worst
     - +8.6 ps (FF, a scan hop in lane 4)
     - +5.4 ps
     - +8.9 ps (FF, a scan hop in lane 2)
     - +6.7 ps
   * - shift setup at SS
     - +801.3 ps
     - +750.6 ps
     - +709.3 ps
     - +712.1 ps
   * - ``core_clk`` skew at the registers, port skew, clock slew
     - 35.1, 13.3, 35.6 ps
     - 42.4, 22.6, 38.3 ps
     - 41.8, 18.6, 38.0 ps
     - 43.5, 24.2, 37.4 ps
   * - power on the workload, TT
     - 110.8 mW
     - 110.6 mW
     - 117.5 mW
     - 117.2 mW
   * - static IR drop, VDD and VSS
     - 2.24% (15.7 mV), 1.71%
     - 2.24%
     - 2.39% (16.7 mV), 1.83%
     - 2.39%, 1.83%
   * - synthesized cells, placed cells, cell area
     - 37,198, 45,222, 7,437.5 um2
     - 37,007, 45,120, 7,420.1 um2
     - 39,984, 49,500, 7,793.3 um2
     - 39,858, 48,879, 7,780.8 um2
   * - coverage, mutants
     - 98.9% of lines, 98.5% of branches; 30 of 30
     - 98.9%, 98.5%; all
     - 98.9%, 98.5%; 30 of 30
     - 98.9%, 98.5%; 30 of 30
   * - throughput
     - 0.9697
     - 0.9697
     - 0.9697
     - 0.9697

The 1.2 and 2.0 figures are from ``runs/release_2.0.rst``. In 1.3, ``rtl`` proved 9,117 of the 9,276 registers' next states and left 159 multiplier product bits to 20,000 random cycles, with no difference, as in releases 1.0 to 1.2. In 2.1, with the carry-save product, it proved all 9,276. ``drc`` found no marker beyond the classes that stock blocks also break (72,306 and 72,204 such markers, not judged). Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

The project's own checks
------------------------

The make target ran the project's checks after each sign-off, and every one passed::

    release 1.3
    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9276 flops, 2324 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 337.2 ps, skew 75.5 ps over 8957 sinks (extracted), SLVT 8.9%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22503 padded cells), bands 0 exceptions (48991 routed signal nets and the supply), clock 0 exceptions (442 upper core_clk nets)
    floorplan and scan targets: PASS

    release 2.1
    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9276 flops, 2324 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 278 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 345.6 ps, skew 67.1 ps over 8957 sinks (extracted), SLVT 13.5%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22454 padded cells), bands 0 exceptions (52757 routed signal nets and the supply), clock 0 exceptions (410 upper core_clk nets)
    floorplan and scan targets: PASS

The scan chains have one flop fewer than in releases 1.2 and 2.0, since the bridge no longer has the ``armed`` register. Nothing was waived, and no check was skipped. The hand-off views and their checks, and the rebuild from a clean checkout, are in the release record.
