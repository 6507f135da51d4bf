Rawang-DSP release 2.0
======================

Release 2.0 is the 1 GHz speed grade of the cluster. It has release 1.2's function, cycle for cycle at the stream ports and in every register, with ``core_clk`` at 1.000 ns at SS (0.63 V, 100 C) and 5% OCV. Every other target of the specification is unchanged, and the block drops into the 900 MHz grade's slot with release 1.0's outline, pins, pin order and LEF abstract. ``ID`` reads as in release 1.2 (``REVISION`` 0x03), since the function is release 1.2's (the interface specification, Revisions). Releases 1.0, 1.1 and 1.2 are unchanged, and all three still rebuild as their recorded files with the 2.0 flow in place (``runs/release_2.0.rst``).

**Release 2.0 is signed off.** The release run of commit b483695 (``runs/release_2.0.rst``) built all four releases from a clean checkout, each as its recorded files, and ended ``SIGNOFF PASS rawang_dsp_g1000: 29 passed`` on the 2.0 layout ``g1000_04``, with every own check and every hand-off check passing. The first whole sign-off of the same layout, in the working tree, is ``signoff_12`` (``runs/signoff_12.rst``); the release run's figures equal those of ``signoff_12``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - change
   * - function
     - none; AHB wait states follow the crossing, which is shorter in ``hclk`` cycles with the faster ``core_clk``
   * - RTL (``g1000/rtl.patch`` over release 1.2)
     - the product sum as a carry-save tree of full adders into a Kogge-Stone adder (``prefix_adder``), with the sign extension folded into a constant row and the last negate bit in that row; prefix adders for the accumulator, the row address and the output ring rows; ``read_req`` worked out for both values of ``m_axis_tready`` and selected last; the split plan worked out for both forward decisions and selected last. No register is added, removed or renamed.
   * - constraints
     - ``constraints/grade_1000.sdc`` sets ``core_clk``'s functional period to 1000 ps ahead of ``constraints/rawang_dsp.sdc``, whose crossing and reset bounds follow it
   * - flow
     - the grade's settings (``g1000/settings.tcl``): LVT buffers at the SRAM clock pins, and setup repair again at global route. The floorplan copies release 1.0's pins.
   * - bench and model
     - release 1.2's, unchanged; unit benches of the new logic in ``tests/unit/g1000_mac`` and ``tests/unit/g1000_seq``
   * - sign-off configuration
     - ``signoff/rawang_dsp_g1000.toml`` with the locked limits of the grade

The plan, the trial's paths and the change behind each path are in ``doc/plan.rst``, Speed grade. Its review, with 17 findings worked before any RTL change, is in ``doc/design_review.rst``, Release 2.0 speed grade.

Verification
------------

Release 1.2's bench passes on the 2.0 RTL with 98.9% line and 98.5% branch coverage, and all 30 drawn mutants are caught. The unit benches of the new logic check the product, the accumulators and the result against a model of the arithmetic, with random rows forced into the ``partial`` registers as scan can load them, and ``read_req``, ``read_row``, the register read and the split plan against models of release 1.2's function. Each was seen to fail on hand mutants. They run in Verilator (``make g1000-unit``) and in the project's simulator in four states (``make g1000-unit-sim``), both in CI; the four-state run found that the MAC bench compared unreset registers in its reset cycles, and the bench now starts comparing after the reset (``doc/checks.rst``).

The 2.0 RTL is proven equal to release 1.2's through their synthesized netlists, register by register (``make g1000-equiv``: ``EQUIVALENT``, 21,656 points, product bits included). The sign-off's ``rtl`` check then proves the 2.0 layout's netlist equal to the 2.0 RTL at all 9,277 registers. With the carry-save product no multiplier bit is left to random simulation there, as about 160 were in releases 1.0 to 1.2.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (``g1000_04``)
     - release 1.2 (``eco_08``)
   * - setup slack, SS
     - +20.7 ps at 1.000 ns
     - +31.0 ps at 1.111 ns
   * - hold slack, FF
     - +6.7 ps
     - +5.4 ps
   * - ``core_clk`` insertion, latest sink with the SRAM pins
     - 337.7 ps
     - 338.5 ps
   * - ``core_clk`` skew at the registers / with the SRAM pins
     - 43.5 ps / 67.1 ps
     - 42.4 ps / 72.2 ps
   * - power on the workload (TT)
     - 117.2 mW
     - 110.6 mW
   * - static IR drop
     - 2.39%
     - 2.24%
   * - SLVT share
     - 11.7%
     - 9.8%
   * - placed cells
     - 48,879
     - 45,120

Figures are from the release run's sign-off. The GDS of ``g1000_04`` has MD5 ``54621fcf8ee0f48b90fe74804d1810f3``, in the working tree, in a rebuild of the layout alone from a clean checkout of commit 2f3c18b (``runs/g1000_04.rst``) and in the release run.

Open
----

- The flow leaves ``scan_en`` free, so its paths into ``hclk`` registers are repaired to the one-period crossing bound although neither sign-off mode has them (review G2).
- Synthesis draws its cells anew for any change of the RTL text, and two placements of the same RTL differed by up to 59 ps at placement and 35 ps at global route (``runs/g1000_02.rst``, ``runs/g1000_04.rst``). The 2.0 layout has 11.5 ps of margin on its worst class in the flow's own timing and 20.7 ps in sign-off.
- The MAC unit bench loads random rows into the ``partial`` registers by writing them from the bench, as scan can load them. Both simulators that run it accept that, and the project's simulator warns that the register has a second writer (``tools/README.rst``); a simulator that refuses it would need ``force`` and ``release`` around the edge. The unit benches read internal signal names, which releases 1.2 and 2.0 share, and compare the MAC lane only from the first cycle after its reset, since its datapath registers have no reset.
- Release 1.2's gaps stand (``doc/release_1.2.rst``).
