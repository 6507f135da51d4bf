signoff_12: first whole sign-off of release 2.0
===============================================

``make g1000-flow-signoff-base CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/rawang_dsp_g1000.toml`` on the layout of run ``g1000_04`` (``runs/g1000_04.rst``), in the working tree at commit 8b180b0 with the locked limits beside it. It took 62 minutes. The GDS has MD5 ``54621fcf8ee0f48b90fe74804d1810f3``.

Outcome: ``SIGNOFF PASS rawang_dsp_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

::

    PASS  bench        16 of 16 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  rtl          6 of 6 items passed, 817 s
    PASS  gatesim      24 of 24 items passed, 1340 s
    PASS  slack        36 of 36 items passed, 2009 s
    PASS  power        4 of 4 items passed, 2408 s
    PASS  clocks       16 of 16 items passed, 2713 s
    PASS  ir           2 of 2 items passed, 2892 s
    PASS  drc          3 of 3 items passed, 3324 s
    PASS  mutants      2 of 2 items passed, 3360 s
    PASS  routing      6 of 6 items passed, 3741 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rawang_dsp_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 2.0 (``g1000_04``)
     - release 1.2 (``eco_08``)
   * - ``core_clk`` period in ``func``
     - 1.000 ns
     - 1.111 ns
   * - setup slack, worst of both modes and every corner
     - +20.7 ps (SS, control-store read into ``u_sequencer.plan_read[4]``)
     - +31.0 ps
   * - hold slack, worst
     - +6.7 ps (FF, a scan hop into ``acc_zero_high[1]``)
     - +5.4 ps
   * - shift setup at SS
     - +712.1 ps
     - +750.6 ps
   * - ``core_clk`` skew at the registers, port skew, clock slew
     - 43.5 ps, 24.2 ps, 37.4 ps
     - 42.4 ps, 22.6 ps, 38.3 ps
   * - power on the workload, TT
     - 117.2 mW (leakage 2.5 mW)
     - 110.6 mW
   * - static IR drop, VDD and VSS
     - 2.39% (16.7 mV) and 1.83%
     - 2.24% (15.7 mV)
   * - synthesized cells, placed cells, cell area
     - 39,858, 48,879, 7,780.8 um2
     - 37,007, 45,120, 7,420.1 um2
   * - wire length
     - 1.159 m
     - 1.149 m
   * - coverage, mutants
     - 98.9% of lines, 98.5% of branches; 30 of 30 caught
     - 98.9%, 98.5%; all caught
   * - throughput
     - 0.9697 SIMD operations per cycle
     - 0.9697

``rtl`` proved all 9,277 registers' next states and all 164 outputs of the netlist equal to the 2.0 RTL. Unlike releases 1.0 to 1.2, no product bit of the multipliers was left to random simulation there. The ``drc`` deck ran on 134 of the die's 667 windows, and 74,955 markers of the 13 rules that stock blocks also break were not judged. Figures through the SRAMs, power and IR drop are estimates.

The project's own checks
------------------------

The make target runs the project's checks after the sign-off. On this layout the scan shift check stopped first: ``chain 14 passes through CKINVDCx20_ASAP7_75t_L rebuffer11216``. Repair had put a clock inverter cell on a scan hop as a data inverter, and the chain tracer knew only ``BUF``, ``HB`` and ``INV`` cells. The tracer now follows ``CKINVDC`` cells as inverters (``scripts/scan_shift.py``), and its bad case still fails as it must. The clock check then failed to start, because ``CLOCK_SDC`` was passed unquoted and the grade's two constraint files split the shell command (``scripts/checks.mk``). With both mended, the checks were run again on the same layout:

::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS reset: 0 of 5 output ports unknown after reset, 278 samples over 64 cycles of the slowest clock from the release
    PASS core_clk tree at SS on final.odb: insertion 337.7 ps, skew 67.1 ps over 8958 sinks (extracted), SLVT 11.7%
    PASS manufacturability rules on final.odb: padding 0 exceptions (22519 padded cells), bands 0 exceptions (52150 routed signal nets and the supply), clock 0 exceptions (414 upper core_clk nets)
    floorplan and scan targets: PASS

The floorplan check with the legal placement of ``final.def`` passed as well, and ``make g1000-check-pins`` finds the 2.0 floorplan's pins equal to release 1.0's. The hand-off checks are in the hand-off record.
