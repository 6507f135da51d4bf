signoff_02: whole sign-off of route_10, with the figures recorded
=================================================================

The whole run (``signoff run signoff/rawang_dsp.toml -j 6 --record``, pinned to seven cores) read route_10, the layout of the flow at commit 1dd9e11 rebuilt from synthesis. It took 62 minutes. The two misses of ``signoff_01`` that the flow had mended passed here::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 1 ... u_control_store.u_cstore_ram_hi.u_macro at 17.788 183.696 um
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rawang_dsp:record: remove the row
    SIGNOFF FAIL rawang_dsp (not signed off): 27 passed; failed: record; open: routing

Every other check passed as well, gate-level simulation, equivalence, crossings, IR drop and the goal among them. ``record`` failed only on its own pending row, since a run with ``--record`` writes the figures rather than comparing them, and ``runs/signoff.csv`` now holds this run's figures.

=====================  ==============  ==============
Figure                 signoff_01      signoff_02
=====================  ==============  ==============
layout                 route_06        route_10
setup slack (ps)       +44.1           +41.5
hold slack (ps)        +7.3            +8.7
clock latency (ps)     302.9           302.0
clock skew (ps)        68.5            56.2
port skew (ps)         20.1            29.5
IR drop                2.24%           2.24%
power (mW)             110.5           110.4
placed cells           47,527          48,490
router markers         1               1
=====================  ==============  ==============

The remaining marker is the control-store pin that route_11 clears by moving the two halves apart. Route_11 also has a 2.7% shorter wire length than route_10, which is outside the 2% band of the record, so its first whole run is to be made with ``--record`` again. DRC ran on 134 of the 667 windows of the die, and 75,691 markers of the 14 rules that stock blocks also break were not judged. Figures through the SRAMs, power and IR drop are estimates.
