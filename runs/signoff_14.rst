signoff_14: first whole sign-offs of releases 1.4 and 2.2
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit f16ae70 with an empty build folder and the locked limits beside it. It built release 1.0's floorplan for the pins, then the layouts ``g900_02`` (release 1.4, CPUs 0 to 7) and ``g1000_06`` (release 2.2, CPUs 8 to 14) beside each other as the same files as the working tree had given, and ran each to its whole sign-off and the project's own checks. Release 1.4 ended ``SIGNOFF PASS`` with every own check passing. Release 2.2 ended ``SIGNOFF PASS`` too, but the manufacturability rule check of its routed database failed: the router had taken one upper ``core_clk`` net, ``_11480_``, down to M4 for three short jogs (0.05 to 0.12 um) more than 1 um from its pins::

    clock: _11480_: M4 (70.128, 100.224) to (70.248, 100.248)
    FAIL manufacturability rules on final.odb: ... clock 3 exceptions (420 upper core_clk nets)

Routing the net again on all layers moved the jogs to M3 and M4 nearby, round the vias of a strap. The ECO stage now reroutes such nets with M5 to M7 alone (commit fbfdb20). In the same clone, ``make g900-flow-gds g1000-flow-gds`` then left release 1.4's layout byte for byte as it was and gave release 2.2 a new ``final.def`` (MD5 ``2c1c530b4382e0def3578e9f3e6232da``) and ``final.gds`` (``34922543e9c97b9d06e8218d1aa7c339``). ``make g1000-flow-signoff-base SIGNOFF_FLAGS=--record`` signed it off again on CPUs 8 to 14 with seven jobs, while ``make handoff`` wrote both releases' views on CPUs 0 to 7. ``--record`` wrote each layout's figures to ``runs/signoff.csv``.

::

    SIGNOFF PASS rawang_dsp_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rawang_dsp_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.4 (``signoff/rawang_dsp_g900.toml``), with each check's end time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  crossings    8 of 8 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  rtl          7 of 7 items passed, 450 s
    PASS  electrical   13 of 13 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 484 s
    PASS  corners      11 of 11 items passed, 485 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  grid         7 of 7 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  placement    4 of 4 items passed, 587 s
    PASS  macros       11 of 11 items passed, 695 s
    PASS  exceptions   3 of 3 items passed, 858 s
    PASS  constrained  19 of 19 items passed, 858 s
    PASS  clocks       16 of 16 items passed, 858 s
    PASS  sdc          23 of 23 items passed, 859 s
    PASS  power        4 of 4 items passed, 961 s
    PASS  routing      6 of 6 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  goals        2 of 2 items passed, 0 s

Release 2.2 (``signoff/rawang_dsp_g1000.toml``), on the layout after the ECO fix::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  crossings    8 of 8 items passed, 120 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  grid         7 of 7 items passed, 417 s
    PASS  placement    4 of 4 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 555 s
    PASS  macros       11 of 11 items passed, 594 s
    PASS  power        4 of 4 items passed, 603 s
    PASS  electrical   13 of 13 items passed, 696 s
    PASS  parasitics   3 of 3 items passed, 701 s
    PASS  corners      11 of 11 items passed, 701 s
    PASS  slack        36 of 36 items passed, 702 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  exceptions   3 of 3 items passed, 1043 s
    PASS  constrained  19 of 19 items passed, 1044 s
    PASS  clocks       16 of 16 items passed, 1044 s
    PASS  sdc          23 of 23 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1256 s
    PASS  routing      6 of 6 items passed, 1294 s
    PASS  goals        2 of 2 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 1.4 (``g900_02``)
     - 1.3 (``g900_01``)
     - 2.2 (``g1000_06``)
     - 2.1 (``g1000_05``)
   * - setup slack, worst of both modes and every corner
     - +53.9 ps (SS, ``m_axis_tready`` into stream-out)
     - +20.7 ps
     - +28.7 ps (SS, product of lane 6)
     - +12.9 ps
   * - hold slack, worst
     - +7.8 ps (FF, a scan hop in lane 6)
     - +8.6 ps
     - +8.8 ps (FF, a scan hop in lane 3)
     - +8.9 ps
   * - shift setup at SS
     - +819.5 ps
     - +801.3 ps
     - +680.9 ps
     - +709.3 ps
   * - ``core_clk`` skew at the registers, port skew, clock slew
     - 35.8, 22.7, 34.8 ps
     - 35.1, 13.3, 35.6 ps
     - 44.9, 21.7, 37.5 ps
     - 41.8, 18.6, 38.0 ps
   * - power on the workload, TT
     - 110.6 mW
     - 110.8 mW
     - 117.5 mW
     - 117.5 mW
   * - static IR drop, VDD and VSS
     - 2.24% (15.7 mV), 1.71%
     - 2.24% (15.7 mV), 1.71%
     - 2.39% (16.7 mV), 1.83%
     - 2.39% (16.7 mV), 1.83%
   * - synthesized cells, placed cells, cell area
     - 37,139, 45,127, 7,453.8 um2
     - 37,198, 45,222, 7,437.5 um2
     - 39,972, 49,468, 7,842.8 um2
     - 39,984, 49,500, 7,793.3 um2
   * - coverage, mutants
     - 98.9% of lines, 98.5% of branches; 29 of 30
     - 98.9%, 98.5%; 30 of 30
     - 98.9%, 98.5%; 29 of 30
     - 98.9%, 98.5%; 30 of 30
   * - throughput
     - 0.9697
     - 0.9697
     - 0.9697
     - 0.9697

The 1.3 and 2.1 figures are from ``runs/signoff_13.rst``. In both releases the one surviving mutant holds the output of the new ``core_down`` synchronizer on ``core_clk`` at 1. The top-level bench places no access in the short window around a core reset in which the guard decides. The host unit bench catches the same fault, planted in a copy of the 1.4 RTL, in six runs (``core_reset`` and ``reset_window`` at 911 MHz, 1 GHz, and 1 GHz against 100 MHz). In 1.4, ``rtl`` left 159 multiplier product bits to 20,000 random cycles, as in release 1.3. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

The project's own checks
------------------------

The make targets ran the project's checks after each sign-off, and on the final layouts every one passed::

    release 1.4
    PASS scan shift on final.v: 16 chains of 337 to 597 flops, 9280 flops, 2336 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 326.8 ps, skew 57.4 ps over 8961 sinks (extracted), SLVT 9.7%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22557 padded cells), bands 0 exceptions (48904 routed signal nets and the supply), clock 0 exceptions (396 upper core_clk nets)
    floorplan and scan targets: PASS

    release 2.2
    PASS scan shift on final.v: 16 chains of 337 to 597 flops, 9280 flops, 2336 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 278 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 333.6 ps, skew 59.0 ps over 8961 sinks (extracted), SLVT 12.4%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22525 padded cells), bands 0 exceptions (52732 routed signal nets and the supply), clock 0 exceptions (420 upper core_clk nets)
    floorplan and scan targets: PASS

The scan chains have four flops more than in releases 1.3 and 2.1: the ``armed`` register is back, with ``down_seen`` and the two stages of the new synchronizer. Nothing was waived, and no check was skipped.

Hand-off
--------

``make handoff`` passed in the same clone. Both abstracts and pin orders equal release 1.0's (``check-handoff-same-abstract``), the GDS checks pass and their bad inputs fail, and all eight timing models pass ``check-timing-model``, the most pessimistic arcs being the ``hwdata`` hold arcs at SS (15.1 ps in 1.4, 12.6 ps in 2.2), while the bad model fails on 2 of 1,544 arcs for each release (``doc/handoff.rst``).
