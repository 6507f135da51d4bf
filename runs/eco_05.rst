eco_05: the release 1.2 ECO, register window decode, on eco_03
================================================================

This run builds release 1.2 on the routed release 1.1 database (``eco_03``), as ``doc/eco_1.2.rst`` plans, on eight threads (``make eco12-gds CPUS=0-7 THREADS=8``). The sections up to the bounds were written after the equivalence stage and before the route stage ran.

Edit
----

Synthesis of the patched RTL with the release script changes 279 register inputs against the routed 1.1 netlist: 182 performance counter bits (the counter clear at an alias of ``PERF_CLEAR``; the other 42 keep their next-state function in the synthesized logic), 61 config register bits, the four sequencer pulses and the two ring restarts, 30 bits of the data registers behind the generator and scalar-register pulses, and bit 8 of the host bridge's response. The plain cone transfer of release 1.1 copies 418 gates for them (a trial in a scratch folder), about as many as the first 1.1 patch whose route did not close.

The point search (``scripts/eco_rectify.py``) found no single point. Synthesis has spread ``register_write`` over several decode gates, one for the config registers' enables, one for the counters' clear and others, and the counters' next-state gates take the clear in each bit. It chose 44 points, the first of which mends 182 of the 279 inputs, and copies 53 cells:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first search
     - second search
   * - points, loads moved
     - 44, 110
     - 44, 110
   * - cells copied
     - 52
     - 53 (35 AO32, 5 AND2, 5 AND3, 3 AO21, 3 INV, 1 AND4, 1 OA21)
   * - gates swept, nets emptied
     - 49, 49
     - 49, 49
   * - equivalence with the patched netlist
     - not equivalent, 224 counter bits
     - equivalent, register by register

The equivalence stage proved the first edit wrong. A write at ``PERF_CLEAR`` (0x09C) while the sequencer runs no longer cleared the counters in the edited netlist: one net of the release 1.1 design had been reused for a patched net whose value it matched on all 131,072 random patterns, but not on this input, which they did not hit. ``make eco12-counterexample`` wrote the failing input's leaves to ``eco12/counterexamples/01.txt``, and the second search, with 256 patterns around it added, copied one more gate in place of that reuse. Its edit is equivalent to the patched synthesized netlist, with scan held off; the sign-off's ``equiv`` and ``rtl`` will compare the final netlist with the patched RTL.

Bounds
------

The goals of ``signoff/rawang_dsp_eco12.toml`` were derived from these figures before the route:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - part
     - count
     - source
   * - cells copied by the search
     - 53
     - ``cones/summary.json``
   * - repair cells, allowance
     - 30
     - ``eco_03``'s repair added 18 for a larger edit
   * - **cells added, bound**
     - **83**
     -
   * - **cells removed, bound** (the swept gates)
     - **49**
     - ``swept.txt``
   * - new nets, search and repair
     - 83
     - as cells added
   * - emptied nets
     - 49
     - netlist stage
   * - existing nets whose pins changed
     - 82
     - ``touched.txt`` less the new and emptied nets
   * - nets that lose a pin to the sweep only
     - 40
     - inputs of the swept gates outside ``touched.txt``
   * - untouched nets moved by the route: 5.39 for each of the 135 nets routed
     - 728
     - ``eco_04h``: (3,150 - 281) / 532
   * - nets moved by the clear and repair stages
     - 142
     - ``eco_03`` (``runs/eco_04.rst``)
   * - **nets rerouted, bound**
     - **1,124**
     -

Cells moved and cells resized are bound at 0. No flop is added, so the scan chains and the clock tree keep their cells, and the ``[frozen]`` table excepts only the 49 swept gates, written by ``eco12/frozen.py``.

Route and results
-----------------

The place stage put the 53 cells on swept sites and free sites beside the register block, mostly at x = 55 to 72 um, y = 100 to 150 um, west of slice 0's bank 1 (``doc/images/eco_1.2.png``), and replaced 163 filler cells. No flop was added, so the scan chains and the clock tree were left alone. The route stage routed the 135 touched nets again (53 new and 82 existing ones), as the derivation assumed, in 7 minutes and left 3 markers (2 shorts on M4, 1 on M2). The clear stage mended them in two rounds of 6 and 4 nets in 17 minutes, and the repair stage added 3 buffers for 29 pins over their slew or load limits.

Nets rerouted, counted by ``scripts/route_changes.py`` against ``eco_03``'s ``final.def`` at each stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after
     - changed
     - added, removed
     - all
   * - route
     - 1,074
     - 53, 49
     - 1,176
   * - clear
     - 1,382
     - 53, 49
     - 1,484
   * - repair and fill (``final.def``)
     - 1,429
     - 56, 49
     - **1,534**

So the goal on nets rerouted misses its bound of 1,124. The route moves 992 untouched nets for 135 routed, 7.3 for each where ``eco_04h`` had 5.39, and the clear stage moves 308 more while it mends 3 markers, against 142 in ``eco_03``. The moved statements gather at x = 72 to 80 um and y = 104 to 144 um (25,062 of 40,469), which is where slice 0's supply strap column crosses the logic band beside the pin edge of bank 1, between the new cells and the config registers that they drive. The goal stands in ``signoff/pending``. Holding the untouched nets as special wires while the touched nets are routed, and splicing the result back, was not tried.

Figures from the fill stage's reports, in the router's timer with both corners loaded, and from ``make timing-record`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - eco_03 (release 1.1)
     - eco_05 (release 1.2)
   * - cells (fill and taps excluded)
     - 45,111
     - 45,118
   * - cells added: copied, repair; cells swept
     - 251, 18; 32
     - 53, 3; 49
   * - cell area (um2)
     - 7,419.3
     - 7,419.9
   * - setup at SS, worst (ps)
     - +14.2
     - +14.5
   * - hold at FF, worst (ps)
     - +6.5
     - +7.2
   * - ``core_clk`` insertion at the registers, SS (ps)
     - 294.3 to 338.5, mean 319.2
     - 294.3 to 338.5, mean 319.3
   * - skew at the registers, with the SRAM pins (ps)
     - 44.2, 72.2
     - 44.2, 72.2
   * - router markers, pins over limits
     - 0, 0
     - 0, 0

The worst setup paths are still the lanes' event flops (+14.5 ps); next come the new counter clear gates, from ``req_addr[2]`` to ``perf_count[45]`` (+18.3 ps). The worst hold paths at FF are the release 1.1 scan hops into ``sat_response`` (+7.2 ps), which the edit did not touch.

The stage logs gave ``final.def`` MD5 ``29011b683eecf2ffd6ccbec288954bec`` and GDS ``00af2333dfd264988b9a925bbad7b87b``. The same run rebuilt release 1.0 and 1.1 first, since a changed make include touched every stage's inputs, and both came out as the recorded files (``4e4be8aa...`` and ``efc75df5...``).

Bench
-----

``make eco12-function`` passed on the patched copy: the model's 22 tests, and ``lock``, ``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` of the sign-off. The drawn mutants hit no bit of the new decode term, so ``make eco12-decode-mutants`` (``scripts/decode_mutants.sh``) runs the bench on four hand mutants of it. With the term removed, which is the release 1.1 decode with the new revision, the ``host`` run fails on the decode case::

    fail run/test=host,then=decode,cases=cases: BENCH FAIL, after: 16527.368 ns ERROR host.hex word 218,
    read 0x00010 (PC): expected 0x00000004 under mask 0xffffffff, seen 0x00000006

which is the PC read after a START written at 0x104 (the first version of the case). The same case failed in the same way on the release 1.1 RTL itself, with the case written at revision 0x02 in a scratch copy. The mutants without address bit 8 or bit 11 were caught too, but the one that ignores bits 9 and 10 survived, since the case's only pages with bit 9 or 10 alone fell on registers whose alias shows nothing. The case then got the four single-bit pages 0x1, 0x2, 0x4 and 0x8 and the page 0xF for every listed register, with a sixth page that moves through the other ten, and all four mutants are caught::

    PASS unmutated copy: the bench passes
    PASS mutant 1 (term removed): caught, 1 runs fail, first: ... ERROR host.hex word 224, read 0x00010 (PC): expected 0x00000004 ..., seen 0x00000006
    PASS mutant 2 (bit 8 left out): caught, 1 runs fail, first: ... ERROR host.hex word 224, read 0x00010 (PC) ...
    PASS mutant 3 (bit 11 left out): caught, 1 runs fail, first: ... ERROR host.hex word 329, read 0x00010 (PC) ...
    PASS mutant 4 (bits 9 and 10 left out): caught, 1 runs fail, first: ... ERROR host.hex word 259, read 0x00010 (PC) ...

The failing writes are START at 0x104, 0x104, 0x804 and 0x204. The ``host`` run with the decode case takes 5.6 s of the bench's 40 s.

Not reproducible
----------------

The release run of commit cd54222 (``runs/release_1.2.rst``) rebuilt releases 1.0 and 1.1 as the same files, but not this layout: its point search chose the same 44 points with the same counts (53 cells copied, 110 loads moved, 49 swept, 135 nets routed again) and passed the equivalence stage, but created the cells in another order and reused other nets of equal value, so its route differed (``final.def`` MD5 ``712f7c3cfbcdafe6d266411ebc596337``, 1,472 nets rerouted, setup +13.9 ps and hold +6.7 ps in the fill stage's timer). The search took its candidates from Python sets, whose order follows the string hashing that Python seeds anew in each run, and that order breaks ties. It now sorts them, and two runs with different hash seeds give the same edit. That edit differs from both earlier ones, so ``eco_05`` is not the layout of release 1.2; ``eco_07`` (``runs/eco_07.rst``) is.
