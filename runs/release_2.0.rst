release_2.0: make signoff and make handoff from a clean checkout
================================================================

Release run of commit b483695
-----------------------------

Release 2.0 was built from a fresh clone of commit b483695 with an empty ``build/`` folder (a link to a new folder under ``/var/cache``) and an empty ``HOME``, in a folder that has the locked limits beside it, so that the sign-off's ``lock`` check was judged in all four configurations. ``git status`` showed no change after the locked files were copied in, so the locked bench, model and patches are those of the commit. The commands were ``make signoff`` (``scripts/signoff_releases.sh``) and ``make handoff CPUS=8-14 THREADS=8``. ``make handoff`` was started when release 1.1's sign-off had ended and its cores were free, while release 2.0's sign-off still ran on CPUs 0 to 7; it reads only the 1.2 and 2.0 layouts and writes only ``build/handoff`` and ``build/handoff_2.0``. The stage stamps leave the CPU list out, so the handoff found every layout stage up to date. The commits after b483695 change run records, documents and the unit benches (the MAC bench now compares from the first cycle after the reset, and every unit bench also runs in the project's simulator, through ``tools/unit_sim.sh`` and the new make targets ``unit-sim``, ``g1000-unit-sim`` and ``g1000-unit-sim-bad``, which CI runs); none of them touches the RTL, the patches, the constraints, the flow, the ECO stages, the layout or sign-off checks, or the sign-off configurations, and ``make signoff`` and ``make handoff`` run none of the unit benches.

``make signoff`` exited 0 after 2 hours 52 minutes, and ``make handoff`` exited 0 after 26 minutes (it ended three minutes after ``make signoff``).

Outcome: **release 2.0 signed off; releases 1.2 and 1.0 signed off again; release 1.1 not signed off, as recorded.** All four layouts came out as the recorded files. The release 2.0 configuration ended ``SIGNOFF PASS rawang_dsp_g1000: 29 passed``, its ``record`` check passing against ``signoff_12``'s figures; the release 1.2 configuration ended ``SIGNOFF PASS rawang_dsp-eco12: 30 passed``; the base configuration ended ``SIGNOFF PASS rawang_dsp: 29 passed``; the release 1.1 configuration ended ``SIGNOFF OPEN rawang_dsp-eco`` on its one pending goal, nets rerouted (3,101 against 1,100), as recorded for release 1.1. Every own check passed on all four layouts, and the hand-off views of releases 1.2 and 2.0 passed their checks, each with a LEF and pin order identical to release 1.0's.

Rebuilt layouts
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - MD5 in this run
     - recorded
   * - release 1.0 ``final.def``
     - ``4e4be8aa3d23dc85e553c55d0614224a``
     - the same (``runs/release_1.0.rst``)
   * - release 1.0 ``final.gds``
     - ``fb2a303b2109fd9b3d4ac45dbd22381d``
     - the same (``doc/release_1.0.rst``)
   * - release 1.1 ``final.def``
     - ``efc75df5c7fdac21b3f48425cc20ff46``
     - the same (``runs/eco_03.rst``)
   * - release 1.1 ``final.gds``
     - ``ba370cd89bfcb7076bff60fd7244a8b0``
     - the same (``doc/release_1.1.rst``)
   * - release 1.2 ``final.def``
     - ``05c2d65ff1743711849dcbe12805c24c``
     - the same (``runs/eco_08.rst``)
   * - release 1.2 ``final.gds`` and its hand-off ``rawang_dsp.gds``
     - ``9f47e15c831446616a50d0c6f61e6092``
     - the same (``runs/eco_08.rst``, ``runs/release_1.2.rst``)
   * - release 2.0 ``final.def``
     - ``02b0b7b0560ad3b1f89e711e8ca13dc6``
     - the same (``runs/g1000_04.rst``)
   * - release 2.0 ``final.gds`` and its hand-off ``rawang_dsp.gds``
     - ``54621fcf8ee0f48b90fe74804d1810f3``
     - the same (``runs/g1000_04.rst``, ``runs/signoff_12.rst``)

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_g1000.toml`` on eight cores took 48 minutes, 50 with its own checks, and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  bench        16 of 16 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  crossings    7 of 7 items passed, 286 s
    PASS  rtl          6 of 6 items passed, 413 s
    PASS  lvs          7 of 7 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  slack        36 of 36 items passed, 1300 s
    PASS  power        4 of 4 items passed, 1863 s
    PASS  clocks       16 of 16 items passed, 1967 s
    PASS  ir           2 of 2 items passed, 2395 s
    PASS  drc          3 of 3 items passed, 2702 s
    PASS  mutants      2 of 2 items passed, 2703 s
    PASS  routing      6 of 6 items passed, 2893 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rawang_dsp_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(The lines of the other checks, all ``PASS``, are left out: size, structure, placement, electrical, parasitics, corners, grid, macros, exceptions, constrained and sdc.) The goals: die area 64,297.8 um2 (the outline of release 1.0) and 0.9697 SIMD operations per cycle (at least 0.9). ``record`` found its figures within its bounds of the release 2.0 rows of ``runs/signoff.csv``, which ``signoff_12`` wrote from the same layout in the working tree (``runs/signoff_12.rst``); all 14 of those rows equal this run's figures to the digits written there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 (this run)
     - release 2.0 (this run)
     - limit
   * - ``core_clk`` period in ``func``
     - 1.111 ns
     - 1.000 ns
     -
   * - setup, worst over both modes, SS (ps)
     - +31.0
     - +20.7
     - 0, with 30 ps uncertainty and 5% derates
   * - setup at TT and FF (ps)
     - +203.3, +266.0
     - +162.5, +212.8
     -
   * - hold, worst, FF (ps)
     - +5.4
     - +6.7
     - 0, with 8 ps uncertainty
   * - hold at SS and TT (ps)
     - +22.4, +12.1
     - +24.8, +13.7
     -
   * - shift setup at SS (ps)
     - +750.6
     - +712.1
     -
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 301.2
     - 303.1
     -
   * - power on the workload, TT (mW), and leakage
     - 110.6, 2.5
     - 117.2, 2.5
     -
   * - static IR drop (estimate)
     - 2.24% (15.7 mV)
     - 2.39% (16.7 mV)
     - 3%
   * - placed cells, synthesized cells
     - 45,120, 37,007
     - 48,879, 39,858
     -
   * - coverage of lines and branches, mutants caught
     - 98.9%, 98.5%, all
     - 98.9%, 98.5%, all
     -
   * - router markers, DRC errors
     - 0, 0
     - 0, 0
     - 0

The project's own checks on the 2.0 netlist and database::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 278 samples over 64 cycles of the slowest clock from the release
    PASS manufacturability rules on 5_place.odb: padding 0 exceptions (22519 padded cells), bands 0 exceptions (0 routed signal nets and the supply), clock not judged
    PASS core_clk tree at SS on final.odb: insertion 337.7 ps, skew 67.1 ps over 8958 sinks (extracted), SLVT 11.7%
    floorplan and scan targets: PASS
    PASS manufacturability rules on final.odb: padding 0 exceptions (22519 padded cells), bands 0 exceptions (52150 routed signal nets and the supply), clock 0 exceptions (414 upper core_clk nets)

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_eco12.toml`` on eight cores took 45 minutes, 47 with its own checks, and ended ``SIGNOFF PASS rawang_dsp-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock`` (2 of 2 items), ``frozen`` (9 of 9), ``slack`` (36 of 36), ``clocks`` (16 of 16), ``drc`` (3 of 3), ``goals`` (7 of 7) and ``record`` (16 of 16) among the checks that passed. Its figures equal those of the release run of commit df2bd95 (``runs/release_1.2.rst``): setup +31.0 ps, hold +5.4 ps, nets rerouted 489 against the bound of 1,124, cells added 58 and removed 49. The own checks passed: scan shift through 16 chains of 337 to 596 flops, the manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps, 72.2 ps, SLVT 9.8%), the four-state reset, and the floorplan and scan targets.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp.toml`` on seven cores took 57 minutes, 58 with its own checks, and ended ``SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock`` (3 of 3 items), ``slack`` (36 of 36), ``clocks`` (16 of 16), ``routing`` (6 of 6), ``drc`` (3 of 3), ``goals`` (2 of 2) and ``record`` (16 of 16) among the checks that passed. Its figures equal ``signoff_07``'s: setup +70.6 ps at SS, hold +7.9 ps at FF, shift setup +751.1 ps, IR drop 2.24%, power 110.5 mW and 44,874 placed cells. The own checks passed: scan shift through 16 chains of 337 to 593 flops, the four-state reset, the manufacturability rules on the placed and the routed database with no exception, the ``core_clk`` tree (337.0 ps, 72.0 ps, SLVT 9.8%), and the floorplan and scan targets.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_eco.toml`` on seven cores took 52 minutes, 54 with its own checks, and ended, as in the earlier release runs, with the one pending goal open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1420 s
    PASS  clocks       16 of 16 items passed, 2046 s
    PASS  routing      6 of 6 items passed, 2699 s
    PASS  drc          3 of 3 items passed, 3101 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3101 (at most 1100)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The own checks passed on the 1.1 layout: scan shift through 16 chains of 337 to 596 flops, the manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps, 72.2 ps, SLVT 9.8%), the four-state reset, and the floorplan and scan targets. Release 1.1 stays not signed off.

Hand-off
~~~~~~~~

``make handoff CPUS=8-14 THREADS=8`` wrote the release 1.2 views from ``eco_08`` into ``build/handoff`` and the release 2.0 views from ``g1000_04`` into ``build/handoff_2.0``, and every check of ``doc/handoff.rst`` passed on both. The release 2.0 part::

    check-handoff-same-abstract: the LEF and the pin order equal release 1.0's
    PASS build/handoff_2.0/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 10.0 ps, hclk 33.3 ps
    PASS rawang_dsp_func_fast: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 10.0 ps, hclk 33.3 ps
    PASS rawang_dsp_shift_slow: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    PASS rawang_dsp_shift_fast: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    FAIL rawang_dsp_func_slow_bad: 2 of 1544 arcs over their bound, 0 other faults
    check-timing-model-bad: failed as it must
    PASS build/handoff_2.0/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef
    FAIL build/handoff_2.0/work/rawang_dsp_bad.gds: 3 faults
    check-handoff-gds-bad: failed as it must
    check-handoff-same-abstract-bad: failed as it must

The release 1.2 part gave the same lines for ``build/handoff``, with the ``core_clk`` bound at 11.1 ps. Both LEFs have MD5 ``5b73f942ae0842d5d36c4ee5c0542293``, as in releases 1.0, 1.1 and 1.2, and both pin orders are the same file. The 2.0 netlist, both SPEF files, the four timing models, both SDC files and the ``rtl/`` folder are byte for byte those that ``make g1000-handoff`` wrote in the working tree from ``g1000_04`` (``doc/handoff.rst``, Release 2.0).

Release 2.0's CI checks in the release clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` does not run the grade's equivalence with release 1.2, its unit benches or its pin comparison, which CI runs. After the two commands above, ``make g1000-equiv g1000-unit g1000-check-pins g1000-check-pins-bad CPUS=0-7 THREADS=8`` ran in the same clone, with the same empty ``HOME``, in 2 minutes 53 seconds. The equivalence of the 2.0 and 1.2 synthesized netlists ended ``Verdict: EQUIVALENT (exit 0)``, register by register with ``scan_en`` held at 0, in 83 seconds. Both unit benches ended ``UNIT PASS``, the stream-out bench with 82 ring restarts over a request and 0 errors. The pin comparison printed ``PASS 390 pins, 0 differences`` against release 1.0's floorplan, and its bad input ``FAIL 390 pins, 1 differences``.

Times
~~~~~

On this machine, with the runs side by side (``/usr/bin/time`` on ``make signoff``: 2:52:19 wall clock, 13.1 GiB in the largest process):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - cores
     - from (h:min)
     - to (h:min)
   * - release 1.0 synthesis to GDS
     - 0 to 7
     - 0:00
     - 0:17
   * - release 2.0 synthesis to GDS
     - 8 to 14
     - 0:00
     - 0:30
   * - release 1.1 ECO
     - 0 to 7
     - 0:30
     - 0:58
   * - release 1.2 ECO
     - 0 to 7
     - 0:58
     - 1:15
   * - release 1.0 sign-off and own checks
     - 8 to 14
     - 0:30
     - 1:28
   * - release 1.2 sign-off and own checks
     - 0 to 7
     - 1:15
     - 2:02
   * - release 1.1 sign-off and own checks
     - 8 to 14
     - 1:28
     - 2:22
   * - release 2.0 sign-off and own checks
     - 0 to 7
     - 2:02
     - 2:52
   * - ``make handoff`` (both releases' views and checks)
     - 8 to 14
     - 2:30
     - 2:55

``make signoff`` took 2 hours 52 minutes in all, against 2 hours 12 minutes for the release run of release 1.2, which built and signed off three releases; ``make handoff`` took 26 minutes more, beside the last sign-off. The release 1.1 ECO waits for release 2.0's layout, so the layout cores stood idle for 13 minutes after release 1.0's GDS; the script starts release 1.0's sign-off and the ECOs only once both layouts exist.
