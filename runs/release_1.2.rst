release_1.2: make signoff and make handoff from a clean checkout of commit cd54222
==================================================================================

Release 1.2 was to be built from a fresh clone of commit cd54222 with an empty ``build/`` folder and an empty ``HOME``, in a folder that has the locked limits beside it. The command was ``make signoff SIGNOFF_FLAGS_ECO12=--record`` (``scripts/signoff_releases.sh``: the three layouts one after another on CPUs 0 to 7 at eight threads, each sign-off as soon as its layout was ready, release 1.0's on CPUs 8 to 11 with four jobs and release 1.1's on CPUs 12 to 14 with three), then ``make handoff CPUS=0-7 THREADS=8``.

Outcome: **the run did not give the release.** Releases 1.0 and 1.1 were rebuilt as the recorded files, but release 1.2 was not: its point search broke ties in the order of Python sets, which changes from run to run, and built an edit of the same size with other reused nets, so its layout differed from ``eco_05`` (``runs/eco_05.rst``, Not reproducible). Its sign-off was stopped three minutes in, and the search was made deterministic in a later commit. The release run of 1.2 has to be made again from a commit with that fix.

Rebuilt layouts
---------------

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

Sign-off of release 1.0
-----------------------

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

Sign-off of release 1.1
-----------------------

``signoff run signoff/rawang_dsp_eco.toml`` on three cores ended, as in the release run of 1.1, with the one pending goal open::

    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3101 (at most 1100)
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed, and the own checks passed on the 1.1 layout: scan shift through 16 chains of 337 to 596 flops, the manufacturability rules with no exception, the ``core_clk`` tree (338.5 ps, 72.2 ps, SLVT 9.8%), the four-state reset, and the floorplan and scan targets.

Sign-off of release 1.2
-----------------------

Stopped three minutes in, with ``lock`` passed, once the 1.2 layout was seen to differ from ``eco_05``. The whole sign-off of the deterministic rebuild ``eco_07`` is ``signoff_10`` (``runs/signoff_10.rst``), which ran in the working tree and not from a clean checkout.

Hand-off
--------

``make handoff`` followed ``make signoff`` in this run, on the release 1.2 layout that differed from ``eco_05``, and had not ended when this record was written; its views are not release views. The 1.2 views of ``eco_07`` were written and checked in the working tree (``doc/handoff.rst``, Release 1.2).

Times
-----

On this machine, with the runs side by side: the release 1.0 flow from synthesis to GDS took 20 minutes, the release 1.1 ECO 24 and the release 1.2 ECO 30 (its clear stage 10), one after another on eight cores. Release 1.0's sign-off and own checks took 1 hour 42 minutes on four cores (ending 2 hours 2 minutes in), and release 1.1's 2 hours 22 minutes on three (ending 3 hours 6 minutes in), so ``make signoff`` took 3 hours 6 minutes in all, without a sign-off of release 1.2. The run was slower than the release 1.1 run because its sign-offs had four and three cores in place of six, and other work shared the machine.
