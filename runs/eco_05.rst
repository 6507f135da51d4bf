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
