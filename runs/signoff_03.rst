signoff_03: whole sign-off of route_12, with the figures recorded
=================================================================

The whole run (``signoff run signoff/rawang_dsp.toml -j 6 --record``, pinned to ten cores) read route_12, the layout of the flow at commit 8dd3400 rebuilt from synthesis, with the stream ports gated by the synchronized reset. It took 58 minutes. Every check that judges the design passed::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rawang_dsp:record: remove the row
    SIGNOFF FAIL rawang_dsp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only on its own pending row, as in ``signoff_02``. A run with ``--record`` writes the figures to ``runs/signoff.csv`` instead of comparing them, and the row that held the check open was still listed when the run began. The row was then removed, and the next whole run compares against these figures.

=====================  ==============  ==============
Figure                 signoff_02      signoff_03
=====================  ==============  ==============
layout                 route_10        route_12
setup slack (ps)       +41.5           +33.6
hold slack (ps)        +8.7            +7.1
power (mW)             110.4           110.5
cell area (um2)        7,630.3         7,682.8
synthesized cells      36,840          36,871
wire length (um)       1,193,860       1,161,580
router markers         1               0
=====================  ==============  ==============

The equivalence check compared 30,222 points, of which 160 product bits of the multipliers rest on 20,000 random cycles rather than a proof. DRC ran on 134 of the 667 windows of the die, and 74,743 markers of the 14 rules that stock blocks also break were not judged. Figures through the SRAMs, power and IR drop are estimates.
