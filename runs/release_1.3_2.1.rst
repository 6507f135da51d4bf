Release run of releases 1.3 and 2.1
===================================

The release run of commit 648cf10 rebuilt both layouts from a clean checkout and ended ``SIGNOFF PASS`` for each, with every own check and every hand-off check passing.

Setup
-----

A fresh clone of commit 648cf10 in its own folder, with ``build/`` linked to an empty folder under ``/var/cache``, the locked limits copied beside it (``git status`` showed no change), and every command run with ``env -i`` and an empty home folder. ``make signoff`` ran with its defaults (layout cores 0 to 7, the other cores 8 to 14, eight threads). ``make handoff CPUS=8-14 THREADS=8`` started once both layouts stood, beside the two sign-offs.

``make signoff`` exited 0 after 44 minutes, and ``make handoff`` exited 0 after 22 minutes (33 minutes after the start of the run).

Layouts
-------

Release 1.0's floorplan, which gives both grades their pins, took under a minute. The 1.3 layout took 7 minutes and the 2.1 layout 11, beside each other. Both are the same files as ``g900_01`` and ``g1000_05`` in the working tree:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - release
     - ``final.def`` MD5
     - ``final.gds`` MD5
   * - 1.3
     - ``5be3c7fed621e17f63b036945399aa62``
     - ``0e54abb86e836aaf65ec62e32ef8e76d``
   * - 2.1
     - ``5a70c44a768e872fe4879c8ab13b121f``
     - ``6f61c7a1668bef3373e388e3a1013797``

Sign-off
--------

::

    SIGNOFF PASS rawang_dsp_g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rawang_dsp_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared their figures with those that ``signoff_13`` recorded (``record``, 16 of 16 items each), so every figure of ``runs/signoff_13.rst`` stands: release 1.3 setup +20.7 ps and hold +8.6 ps, release 2.1 setup +12.9 ps and hold +8.9 ps. Among the checks that passed, for 1.3 and 2.1::

    PASS  lock         2 of 2 items passed, 0 s           PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 436 s       PASS  bench        16 of 16 items passed, 140 s
    PASS  rtl          7 of 7 items passed, 659 s         PASS  rtl          6 of 6 items passed, 243 s
    PASS  slack        36 of 36 items passed, 1092 s      PASS  slack        36 of 36 items passed, 1370 s
    PASS  clocks       16 of 16 items passed, 1570 s      PASS  clocks       16 of 16 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 1670 s        PASS  drc          3 of 3 items passed, 1937 s
    PASS  mutants      2 of 2 items passed, 1688 s        PASS  mutants      2 of 2 items passed, 1966 s
    PASS  record       16 of 16 items passed, 0 s         PASS  record       16 of 16 items passed, 0 s

The own checks after each sign-off gave the lines of ``runs/signoff_13.rst`` again: scan shift through 16 chains of 337 to 596 flops, the four-state reset, the manufacturability rules with no exception on the placed and the routed database, the ``core_clk`` tree (1.3: 337.2 ps and 75.5 ps, SLVT 8.9%; 2.1: 345.6 ps and 67.1 ps, SLVT 13.5%), and the floorplan and scan targets.

Hand-off
--------

``make handoff`` wrote the 1.3 views into ``build/handoff`` and the 2.1 views into ``build/handoff_2.1``, and every check passed, with each bad input failing as it must::

    check-handoff-same-abstract: the LEF and the pin order equal release 1.0's
    PASS build/handoff/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS build/handoff/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef
    PASS build/handoff_2.1/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 10.0 ps, hclk 33.3 ps
    PASS build/handoff_2.1/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef

The other three models of each release passed the same way. Both LEFs have MD5 ``5b73f942ae0842d5d36c4ee5c0542293``, as in every release since 1.0, and both pin orders are the same file. The netlists, SPEF files, timing models, SDC files and the 2.1 ``rtl/`` folder are byte for byte those that ``make handoff`` wrote in the working tree (``doc/handoff.rst``, Releases 1.3 and 2.1).

Afterwards
----------

``make signoff`` runs neither the grade's equivalence nor the pin comparisons nor the host bench's bad input, which CI runs. ``make g1000-equiv g900-check-pins g1000-check-pins g1000-check-pins-bad unit-host-bad CPUS=0-7 THREADS=8`` then ran in the same clone in 68 seconds. The 2.1 and 1.3 synthesized netlists are equivalent register by register (``Verdict: EQUIVALENT (exit 0)``, ``scan_en`` held at 0). Both floorplans printed ``PASS 390 pins, 0 differences`` against release 1.0's, the bad input ``FAIL 390 pins, 1 differences``, and the reset window run failed on release 1.2's bridge as it must.

The CI command (``.ci/run`` with an empty home folder, in a fresh clone of commit 61e42e3, whose code is that of 648cf10) passed all 20 steps in about 13 minutes.
