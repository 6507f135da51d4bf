signoff_07: the release 1.0 layout rebuilt and signed off again
===============================================================

Before the ECO, the release 1.0 stages were rebuilt in an empty build folder at eight threads (``make eco-gds CPUS=0-7 THREADS=8``), and ``final.def`` came out as route_15's (MD5 ``4e4be8aa3d23dc85e553c55d0614224a``), with the GDS at MD5 ``fb2a303b2109fd9b3d4ac45dbd22381d`` as in the rebuild before this machine. ``make signoff-base CPUS=8-14 THREADS=8 SIGNOFF_JOBS=4`` then ran the whole sign-off on it and the project's own checks, in a checkout with the locked limits beside it, so ``lock`` was judged. It took 72 minutes with the ECO's route running beside it, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  slack        36 of 36 items passed, 1617 s
    PASS  clocks       16 of 16 items passed, 2407 s
    PASS  mutants      2 of 2 items passed, 4284 s
    PASS  drc          3 of 3 items passed, 4331 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS scan shift on final.v: 16 chains of 337 to 593 flops, 9228 flops, 2324 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 337.0 ps, skew 72.0 ps over 8909 sinks (extracted), SLVT 9.8%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22281 padded cells), bands 0 exceptions (48645 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    floorplan and scan targets: PASS

``record`` compared the figures with those of ``signoff_06`` in ``runs/signoff.csv`` and found them equal: setup +70.6 ps at SS, hold +7.9 ps at FF, skew 43.6 ps at the registers, IR drop 2.24%, power 110.5 mW, 44,874 placed cells and a workload of 0.9697 SIMD operations per cycle. The sign-off command was version 1.6d.
