release_1.2: make signoff and make handoff from clean checkouts
===============================================================

Release run of commit df2bd95
-----------------------------

Release 1.2 was built from a fresh clone of commit df2bd95 with an empty ``build/`` folder and an empty ``HOME``, in a folder that has the locked limits beside it, so that the sign-off's ``lock`` check was judged in all three configurations. The command was ``make signoff`` (``scripts/signoff_releases.sh``: the three layouts one after another on CPUs 0 to 7 at eight threads; release 1.0's sign-off on CPUs 8 to 14 with seven jobs as soon as its layout was ready, then release 1.1's there; release 1.2's on CPUs 0 to 7 with eight jobs once its layout was ready), and ``make handoff CPUS=0-7 THREADS=8``. ``make handoff`` was started on CPUs 0 to 7 when release 1.2's sign-off had ended, while release 1.1's sign-off still ran on the other cores; it reads only the release 1.2 layout and writes only ``build/handoff``. The commits after df2bd95 change only run records and documents; none of them touches the RTL, the patches, the flow, the ECO stages, the checks or the sign-off configurations. ``make signoff`` exited 0 after 2 hours 12 minutes, and ``make handoff`` exited 0 after 15 minutes. ``make handoff`` had been started once a minute earlier and stopped by hand while its stages were all still being found up to date, so nothing of it was built or written; it was then started again and ran to its end.

Outcome: **release 1.2 signed off; release 1.0 signed off again; release 1.1 not signed off, as recorded.** All three layouts came out as the recorded files. The release 1.2 configuration ended ``SIGNOFF PASS`` with every goal met, nets rerouted 489 against the bound of 1,124; the base configuration ended ``SIGNOFF PASS``; the release 1.1 configuration ended ``SIGNOFF OPEN`` on its one pending goal, nets rerouted (3,101 against 1,100), as recorded for release 1.1. Every own check passed, and the hand-off views of release 1.2 passed their checks with a LEF and pin order identical to release 1.0's (below).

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
   * - release 1.2 ``final.gds`` and the hand-off ``rawang_dsp.gds``
     - ``9f47e15c831446616a50d0c6f61e6092``
     - the same (``runs/eco_08.rst``)

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_eco12.toml`` on eight cores took 50 minutes, 59 with its own checks, and ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  frozen       9 of 9 items passed, 693 s
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  lvs          7 of 7 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 1392 s
    PASS  slack        36 of 36 items passed, 1632 s
    PASS  clocks       16 of 16 items passed, 2414 s
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  routing      6 of 6 items passed, 2724 s
    PASS  mutants      2 of 2 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 2998 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rawang_dsp-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The lines of the other checks, all ``PASS``, are left out: size, structure, design, crossings, placement, grid, electrical, parasitics, corners, macros, power, exceptions, constrained and sdc.) The goals, from the report: cells moved 0 (at most 0), cells resized 0 (at most 0), cells added 58 (at most 83), cells removed 49 (at most 49), nets rerouted 489 (at most 1,124), die area 64,298 um2 (at most 64,298) and 0.9697 SIMD operations per cycle (at least 0.9). The frozen check found 0 changes of ports, pins, pin order, outline, clock tree, placement, M8 and M9, with the 49 swept gates allowed by ``[frozen]``. ``record`` found its figures within 2% of ``runs/signoff.csv``, whose release 1.2 rows ``signoff_11`` wrote from the same layout (``runs/signoff_11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (``signoff_09``)
     - release 1.2 (this run)
     - limit
   * - setup, worst over both modes, SS (ps)
     - +30.4
     - +31.0
     - 0, with 30 ps uncertainty and 5% derates
   * - setup at TT and FF (ps)
     - +204.3, +267.0
     - +203.3, +266.0
     -
   * - hold, worst, FF (ps)
     - +4.99
     - +5.38
     - 0, with 8 ps uncertainty; the ECO keeps at least release 1.1's +5.0
   * - hold at SS and TT (ps)
     - +22.4, +12.1
     - +22.4, +12.1
     -
   * - shift setup at SS (ps)
     - +750.9
     - +750.6
     -
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 300.4
     - 301.2
     -
   * - ``core_clk`` skew at the registers (ps)
     - 43.4
     - 42.4
     - 80
   * - clock slew, port skew (ps)
     - 38.3, 22.8
     - 38.3, 22.6
     - 60
   * - placed cells, synthesized cells
     - 45,111, 37,075
     - 45,120, 37,007
     -
   * - power (mW), IR drop
     - 110.6, 2.24%
     - 110.6, 2.24%
     - IR drop 3%
   * - router markers, DRC errors
     - 0, 0
     - 0, 0
     - 0

The project's own checks on the 1.2 netlist, database and patched RTL::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS manufacturability rules on final.odb: padding 0 exceptions (22395 padded cells), bands 0 exceptions (48891 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    PASS core_clk tree at SS on final.odb: insertion 338.5 ps, skew 72.2 ps over 8958 sinks (extracted), SLVT 9.8%
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    floorplan and scan targets: PASS

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp.toml`` on seven cores took 52 minutes, 53 with its own checks, and ended ``SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock`` (2 of 2 items), ``slack`` (36 of 36), ``clocks`` (16 of 16), ``routing`` (6 of 6), ``drc`` (3 of 3), ``goals`` (2 of 2) and ``record`` (16 of 16) among the checks that passed. Its figures equal ``signoff_07``'s: setup +70.6 ps at SS, hold +7.9 ps at FF, shift setup +751.1 ps, skew 43.6 ps at the registers, IR drop 2.24%, power 110.5 mW and 44,874 placed cells. The own checks passed: scan shift through 16 chains of 337 to 593 flops, the four-state reset, the manufacturability rules on the placed and the routed database with no exception, the ``core_clk`` tree (337.0 ps, 72.0 ps, SLVT 9.8%), and the floorplan and scan targets.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_eco.toml`` on seven cores took 55 minutes, 64 with its own checks, and ended, as in the release runs of 1.1 and of commit cd54222, with the one pending goal open::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1604 s
    PASS  clocks       16 of 16 items passed, 2434 s
    PASS  routing      6 of 6 items passed, 2890 s
    PASS  drc          3 of 3 items passed, 3304 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3101 (at most 1100)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The own checks passed on the 1.1 layout: scan shift through 16 chains of 337 to 596 flops, the manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps, 72.2 ps, SLVT 9.8%), the four-state reset, and the floorplan and scan targets. Release 1.1 stays not signed off.

Hand-off
~~~~~~~~

``make handoff CPUS=0-7 THREADS=8`` wrote the release 1.2 views from ``eco_08`` and passed every check of ``doc/handoff.rst``::

    check-handoff-same-abstract: the LEF and the pin order equal release 1.0's
    PASS build/handoff/rawang_dsp.lef: reserved bands open on M6 M7, every port a pin
    PASS rawang_dsp_func_slow: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_func_fast: 1544 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 11.1 ps, hclk 33.3 ps
    PASS rawang_dsp_shift_slow: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    PASS rawang_dsp_shift_fast: 1540 arcs within 2.0 ps of flat timing, or pessimistic within core_clk 100.0 ps, hclk 100.0 ps
    PASS build/handoff/rawang_dsp.gds: name, outline, pins and SRAM placements agree with rawang_dsp.lef

The bad inputs of the model, GDS and abstract checks failed as they must. The LEF has MD5 ``5b73f942ae0842d5d36c4ee5c0542293``, as in releases 1.0 and 1.1, and the GDS ``9f47e15c831446616a50d0c6f61e6092``. The most pessimistic arcs are again the ``hwdata`` hold arcs, 17.5 ps at SS, for the cause given in ``doc/handoff.rst``.

Times
~~~~~

On this machine, with the runs side by side: the release 1.0 flow from synthesis to GDS took 15 minutes, the release 1.1 ECO 20 and the release 1.2 ECO 14, one after another on eight cores. Release 1.0's sign-off and own checks took 53 minutes on seven cores (ending 1 hour 8 minutes in), release 1.2's 59 minutes on eight (ending 1 hour 48 minutes in), and release 1.1's 64 minutes on seven (ending 2 hours 12 minutes in). ``make signoff`` took 2 hours 12 minutes in all, against 3 hours 6 minutes for the run of commit cd54222 without a sign-off of release 1.2, and ``make handoff`` 15 minutes more.

Earlier release run of commit cd54222
-------------------------------------
Release 1.2 was first to be built from a fresh clone of commit cd54222 with an empty ``build/`` folder and an empty ``HOME``, in a folder that has the locked limits beside it. The command was ``make signoff SIGNOFF_FLAGS_ECO12=--record`` (``scripts/signoff_releases.sh``: the three layouts one after another on CPUs 0 to 7 at eight threads, each sign-off as soon as its layout was ready, release 1.0's on CPUs 8 to 11 with four jobs and release 1.1's on CPUs 12 to 14 with three), then ``make handoff CPUS=0-7 THREADS=8``.

Outcome: **the run did not give the release.** Releases 1.0 and 1.1 were rebuilt as the recorded files, but release 1.2 was not: its point search broke ties in the order of Python sets, which changes from run to run, and built an edit of the same size with other reused nets, so its layout differed from ``eco_05`` (``runs/eco_05.rst``, Not reproducible). Its sign-off was stopped three minutes in, and the search was made deterministic in a later commit. The release run was made again from commit df2bd95 (above).

Rebuilt layouts (cd54222)
~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - ``712f7c3cfbcdafe6d266411ebc596337``
     - not the same: ``29011b683eecf2ffd6ccbec288954bec`` in ``eco_05``
   * - release 1.2 ``final.gds``
     - ``a221b42fd0b2d926ecc14d610322fed5``
     - not the same: ``00af2333dfd264988b9a925bbad7b87b`` in ``eco_05``

The 1.2 layout of this run passed its equivalence stage before placement, and its route left 3 markers that the clear stage mended in one round. It had 1,472 nets rerouted against the bound of 1,124, setup +13.9 ps and hold +6.7 ps in the fill stage's timer.

Sign-off of release 1.0 (cd54222)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp.toml`` on four cores ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  bench        16 of 16 items passed, 1537 s
    PASS  slack        36 of 36 items passed, 2442 s
    PASS  clocks       16 of 16 items passed, 3476 s
    PASS  routing      6 of 6 items passed, 4416 s
    PASS  drc          3 of 3 items passed, 6074 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` found its figures equal to those of ``runs/signoff.csv``, and the own checks passed: scan shift through 16 chains of 337 to 593 flops, the four-state reset, the manufacturability rules on the placed and the routed database with no exception, the ``core_clk`` tree (337.0 ps, 72.0 ps, SLVT 9.8%), and the floorplan and scan targets.

Sign-off of release 1.1 (cd54222)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawang_dsp_eco.toml`` on three cores ended, as in the release run of 1.1, with the one pending goal open::

    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3101 (at most 1100)
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed, and the own checks passed on the 1.1 layout: scan shift through 16 chains of 337 to 596 flops, the manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps, 72.2 ps, SLVT 9.8%), the four-state reset, and the floorplan and scan targets.

Sign-off of release 1.2 (cd54222)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stopped three minutes in, with ``lock`` passed, once the 1.2 layout was seen to differ from ``eco_05``. The whole sign-off of the deterministic rebuild ``eco_07`` is ``signoff_10`` (``runs/signoff_10.rst``), which ran in the working tree and not from a clean checkout.

Hand-off (cd54222)
~~~~~~~~~~~~~~~~~~

``make handoff`` followed ``make signoff`` in this run, on the release 1.2 layout that differed from ``eco_05``, and had not ended when this record was written; its views are not release views. The 1.2 views of ``eco_07`` were written and checked in the working tree (``doc/handoff.rst``, Release 1.2).

Times (cd54222)
~~~~~~~~~~~~~~~

On this machine, with the runs side by side: the release 1.0 flow from synthesis to GDS took 20 minutes, the release 1.1 ECO 24 and the release 1.2 ECO 30 (its clear stage 10), one after another on eight cores. Release 1.0's sign-off and own checks took 1 hour 42 minutes on four cores (ending 2 hours 2 minutes in), and release 1.1's 2 hours 22 minutes on three (ending 3 hours 6 minutes in), so ``make signoff`` took 3 hours 6 minutes in all, without a sign-off of release 1.2. The run was slower than the release 1.1 run because its sign-offs had four and three cores in place of six, and other work shared the machine.
