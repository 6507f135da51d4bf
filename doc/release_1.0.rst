Rawang-DSP release 1.0
======================

Release 1.0 delivers ``rawang_dsp``, the SIMD DSP cluster hardened in ASAP7 for 900 MHz at the slow corner, as the layout of run ``route_15``. It is the block that the SoC places four times. The release commit is the one named in ``runs/release_1.0.rst``, where ``make signoff`` and ``make handoff`` were run once from a clean checkout of it. The flow is deterministic at a fixed thread count (``THREADS=8``), and that run rebuilt the same layout as ``route_15``, so the figures of ``signoff_06`` apply to it.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the layout that the sign-off configuration names, so the views and the sign-off read the same files. ``doc/handoff.rst`` says how each view is made and checked, and ``doc/integration.rst`` how the SoC uses them.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - view
     - contents
     - check
   * - ``rawang_dsp.gds``
     - the layout, SRAMs as empty cells
     - ``check-handoff-gds``: name, outline, pins, layers, labels and SRAM placements against the LEF and DEF
   * - ``rawang_dsp.lef``
     - abstract with pins, supplies and the reserved bands open on M6 and M7
     - ``check-handoff``: bands, layers, pins and size against the DEF and netlist
   * - ``rawang_dsp_func_slow.lib``, ``rawang_dsp_func_fast.lib``
     - timing models, functional mode, SS and FF
     - ``check-timing-model`` against flat timing in OpenSTA
   * - ``rawang_dsp_shift_slow.lib``, ``rawang_dsp_shift_fast.lib``
     - timing models, scan shift, SS and FF
     - ``check-timing-model`` against flat timing in OpenSTA
   * - ``rawang_dsp_pins.csv``
     - pin order on each edge
     - written from the same placed pins as the LEF
   * - ``rawang_dsp.v``
     - netlist of the routed block
     - ``check-handoff``: every port a pin of the LEF
   * - ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - parasitics of every routed net
     - used by the model check's flat timing
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - the block's constraints as they stand on the routed layout
     - not checked on their own

Every check of the views also has a bad input on which it is seen to fail. The four views that the requirements' exit criteria name, the GDS, the LEF abstract, the slow- and fast-corner timing models and the pin order, come from this one layout.

Sign-off
--------

``signoff_06`` ran the whole sign-off on ``route_15`` and ended ``SIGNOFF PASS rawang_dsp: 28 passed`` (``runs/signoff_06.rst``). Setup at SS has +70.6 ps, hold at FF +7.9 ps, and the shift mode +751.1 ps. The pending list is empty. The release run compared its figures with the ones that ``signoff_06`` recorded.

The project's own checks pass on the same layout: scan shift through all 16 chains of ``final.v``, the four-state reset of the RTL, the three manufacturability rules on the routed database, the ``core_clk`` tree with the SRAM pins (337.0 ps latest sink, 72.0 ps spread) and the SLVT share (9.8%), and the floorplan targets with the 1.25:1 die (``doc/checks.rst``).

Estimates
---------

- The SRAMs have one typical Liberty view, which serves both corners with the 10% derate, so every figure through an SRAM is an estimate.
- Power (110.5 mW, 96.9 mW of it in the SRAMs) counts 3 mW per 256x128 macro and 1.5 mW per 256x64 macro, and the activity comes from the workload run without cell delays.
- The static IR drop (2.24%, 15.7 mV) rests on that power, with the grid fed at its M9 straps.

Known gaps
----------

- The ``core_clk`` spread with the SRAM clock pins is 72.0 ps against the plan's 60 ps target, on purpose. The SRAMs are clocked 37 ps early, which meets their 50 ps input hold without buffers (``runs/route_15.rst``).
- The timing models are up to 17.6 ps pessimistic on the AHB inputs against flat timing in OpenSTA, because the router's timer and OpenSTA differ on those nets. The check bounds pessimism at 1% of the clock period. The cause was found after the release: the router's timer treats two inputs of a gate on one net as switching together, and OpenSTA does not (``doc/handoff.rst``).
- The models leave out the ``set_max_delay`` bound of ``core_rst_n`` and the on-chip variation derates of their clock-to-output arcs. The SoC must set both.
- The GDS holds the SRAMs as empty cells, and the SoC must supply their layouts (``doc/handoff.rst``, SRAM layouts). The connections at the SRAM pins are checked in layout only once those are in place.
- Equivalence proves 30,062 of 30,222 points. The other 160, product bits of the lane multipliers, rest on 20,000 random cycles.
- DRC judges the kit's rules that stock blocks pass. 73,750 markers in the rules that stock blocks also break are not judged.
- The bench does not catch a design that lowers ``s_axis_tready`` one edge early at a core reset, and its check of ``STATUS.DRAINED`` covers the HALT of a word held on the input ring (``tests/cases/README.rst``).
- Hold at FF is +7.9 ps at sign-off, and flat timing at the SoC may read a few ps less.
- The run records before ``route_13`` give no worst paths, since their databases were not kept.

GDS checksum
------------

The GDS of the release run (MD5 ``c0b103bf2b985db61237ad9012d9d722``, ``runs/release_1.0.rst``) carried the time at which it was written in its library and cell records, so a rebuild gave the same ``final.def`` but another GDS checksum. Since commit 0bec097 ``scripts/gds_merge.py`` writes the GDS without timestamps. The GDS of ``route_15`` then has MD5 ``fb2a303b2109fd9b3d4ac45dbd22381d``, which two rebuilds from an empty build folder on two machines gave alike, the second before ``signoff_07`` (``runs/signoff_07.rst``).
