signoff_01: first whole sign-off run, on route_06
================================================

The whole run (``signoff run signoff/rawang_dsp.toml -j 4``, pinned to four cores) read
route_06: the synthesized netlist, ``build/flow/final.def`` and ``build/flow/final.gds``.
It took 86 minutes. Timing passed in both modes at SS, TT and FF, with 44 ps of setup
and 7 ps of hold slack, and so did the clocks, DRC, LVS, IR drop and the bench::

    PASS  slack        36 of 36 items passed, 1842 s
    PASS  clocks       16 of 16 items passed, 2630 s
    PASS  drc          3 of 3 items passed, 5168 s
    FAIL  structure    5 of 6 items passed, 86 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  electrical   12 of 13 items passed, 1833 s
            fail port_buffers: 64 ports meet logic with no buffer or pad between: haddr[0], haddr[10], ...
    FAIL  routing      5 of 6 items passed, 4056 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _09229_ and inst:u_control_store.u_cstore_ram_hi.u_macro at 17.788 183.696 um
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rawang_dsp (not signed off): 25 passed; failed: structure, routing, electrical, record

Causes and what followed:

- ``htrans[0]``: the slave serves NONSEQ and SEQ alike, and IDLE and BUSY alike, so it reads
  ``htrans[1]`` alone. The configuration now lists the bit under ``[[allow]]`` with that
  reason.
- Port buffers: the ports registered at the edge had no cell between the pin and the
  register. The repair stage now runs ``buffer_ports`` first (166 inputs and 180 outputs got
  a buffer). On route_09 the checks ``electrical``, ``clocks`` and ``slack`` passed in a run
  of their own (``--only``, on the scratch copy of route_09).
- The routing marker is the control-store pin described in route_01. It needs a gap between
  the two control-store macros in the floorplan and stays in ``signoff/pending``.
- ``record`` wants a row in ``runs/signoff.csv`` from a whole run made with ``--record``.

==============================  ==============  ==============
Figure                          signoff_01      route_09 (1)
==============================  ==============  ==============
setup slack (ps)                +44.1           +41.5
hold slack (ps)                 +7.3            +8.7
clock latency, SS (ps)          302.9           302.0
clock skew (ps)                 68.5            56.2
port skew (ps)                  20.1            29.5
clock slew (ps)                 55.3            52.7
IR drop                         2.24% (15.7 mV)
power (mW)                      110.5
DRC markers judged              0
router markers                  1               1 (2)
utilization                     50.2%
cell area (um2)                 7,542.8         7,630.3
==============================  ==============  ==============

(1) From ``--only electrical,clocks,slack`` on the scratch copy. The port skew of route_09
passes with only 0.5 ps to spare against the kit's 30 ps.
(2) From the flow's own check of the routed database.

The figures through the SRAMs rest on their typical-only view and are estimates, as are
power and IR drop. DRC ran on 134 of the 667 windows of the die, and 75,992 markers of the
14 rules that stock blocks also break were not judged. Mutants and the goals passed
(0.97 SIMD operations per cycle). The project's clock check passes on route_09
(insertion 348.2 ps against 350, skew 68.5 ps), and its rule script fails the clock rule
there: 458 pieces of 373 upper ``core_clk`` nets lie on M2 to M4, 184 of them over 1 um.
That row is in ``signoff/pending``.
