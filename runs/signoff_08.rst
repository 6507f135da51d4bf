signoff_08: whole sign-off of the ECO layout eco_02, with the figures recorded
==============================================================================

``make signoff-eco CPUS=0-11 THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/rawang_dsp_eco.toml`` on the layout of run ``eco_02`` (the whole design routed again in detail), and then the project's own checks on the ECO's netlist, database and patched RTL. The sign-off took 58 minutes and ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 583 s
    PASS  frozen       9 of 9 items passed, 590 s
    PASS  slack        36 of 36 items passed, 1717 s
    PASS  clocks       16 of 16 items passed, 2580 s
    PASS  mutants      2 of 2 items passed, 3424 s
    FAIL  goals        6 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rawang_dsp-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The goal that failed::

    nets_rerouted   fail   34117 (at most 1100)

The other goals passed: cells moved 0, cells resized 0, cells added 296 (at most 350) and cells removed 32 (at most 63). The frozen check found no change of ports, pins, pin order, outline, placement, clock tree or M8 and M9 beyond the 49 new clock sinks and the 32 swept gates that ``[frozen]`` lists. The pending row for the goal was added to ``signoff/pending`` while the run was going, so the run did not count it and ended FAIL, not OPEN.

The project's own checks::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS manufacturability rules on final.odb: padding 0 exceptions (22397 padded cells), bands 0 exceptions (48909 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    PASS core_clk tree at SS on final.odb: insertion 349.5 ps, skew 76.8 ps over 8958 sinks (extracted), SLVT 9.8%
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    floorplan and scan targets: PASS

Figures against ``signoff_07`` (release 1.0, the same sign-off command):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - signoff_07
     - signoff_08
     - limit
   * - setup, worst over both modes, SS (ps)
     - +70.6
     - +33.9
     - 0, with 30 ps uncertainty and 5% derates
   * - hold, worst, FF (ps)
     - +7.9
     - +6.7
     - 0, with 8 ps uncertainty
   * - shift setup at SS (ps)
     - +751.1
     - +729.0
     -
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 299.2
     - 309.4
     -
   * - ``core_clk`` skew at the registers (ps)
     - 43.6
     - 50.4
     - 80
   * - clock slew (ps)
     - 37.7
     - 43.7
     - 60
   * - port skew (ps)
     - 22.6
     - 27.3
     -
   * - ``make check-clock``: latest sink with the SRAM pins, spread (ps)
     - 337.0, 72.0
     - 349.5, 76.8
     - 350, 80
   * - placed cells
     - 44,874
     - 45,138
     -
   * - power (mW), IR drop
     - 110.5, 2.24%
     - 110.7, 2.24%
     - IR drop 3%
   * - workload (SIMD operations per cycle)
     - 0.9697
     - 0.9697
     - 0.9

The five worst setup paths at SS end at the new event flops of the lanes, ``acc_saturated`` of lanes 6, 5 and 7 and ``clamped`` of lanes 2 and 0 (+33.9 to +57.4 ps), so the new logic, not the release 1.0 paths, sets the margin. The worst hold paths at FF are release 1.0's own ``ac_clear`` paths in lanes 0 and 2 (+6.7 and +7.9 ps) and ``s_axis_tdata[73]`` into the stream input (+8.6 ps). The whole route brought the clock insertion to within 0.5 ps of its limit.
