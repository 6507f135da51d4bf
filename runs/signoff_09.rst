signoff_09: whole sign-off of the release 1.1 layout eco_03, with the figures recorded
=====================================================================================

``make signoff-eco CPUS=0-11 THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/rawang_dsp_eco.toml`` on the layout of run ``eco_03`` (commit 9eae0f3), in a checkout with the locked limits beside it, and then the project's own checks on the ECO's netlist, database and patched RTL. The pending row for the goal on rerouted nets was in ``signoff/pending`` from the start. The sign-off took 55 minutes and ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  frozen       9 of 9 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 563 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  slack        36 of 36 items passed, 1224 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  clocks       16 of 16 items passed, 1988 s
    PASS  routing      6 of 6 items passed, 2590 s
    PASS  mutants      2 of 2 items passed, 3169 s
    PASS  drc          3 of 3 items passed, 3239 s
    OPEN  goals        6 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rawang_dsp-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals::

    cells_moved     pass   0 (at most 0)
    cells_resized   pass   0 (at most 0)
    cells_added     pass   269 (at most 350)
    cells_removed   pass   32 (at most 63)
    nets_rerouted   open   3101 (at most 1100)

The frozen check found no change of ports, pins, pin order, outline, placement, clock tree or M8 and M9 beyond the 49 new clock sinks and the 32 swept gates that ``[frozen]`` lists. With ``--record`` the run wrote its figures to ``runs/signoff.csv`` in place of those of ``signoff_08``, so ``record`` had nothing to compare; the release run of 1.1 is to compare against them.

The project's own checks::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS manufacturability rules on final.odb: padding 0 exceptions (22397 padded cells), bands 0 exceptions (48882 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    PASS core_clk tree at SS on final.odb: insertion 338.5 ps, skew 72.2 ps over 8958 sinks (extracted), SLVT 9.8%
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    floorplan and scan targets: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - signoff_07 (release 1.0)
     - signoff_08 (eco_02)
     - signoff_09 (eco_03)
     - limit
   * - setup, worst over both modes, SS (ps)
     - +70.6
     - +33.9
     - +30.4
     - 0, with 30 ps uncertainty and 5% derates
   * - setup at TT and FF (ps)
     - +203.9, +267.0
     - +205.1, +267.5
     - +204.3, +267.0
     -
   * - hold, worst, FF (ps)
     - +7.9
     - +6.7
     - +5.0
     - 0, with 8 ps uncertainty
   * - hold at SS and TT (ps)
     - +22.4, +12.1
     - +21.8, +12.0
     - +22.4, +12.1
     -
   * - shift setup at SS (ps)
     - +751.1
     - +729.0
     - +750.9
     -
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 299.2
     - 309.4
     - 300.4
     -
   * - ``core_clk`` skew at the registers (ps)
     - 43.6
     - 50.4
     - 43.4
     - 80
   * - clock slew (ps)
     - 37.7
     - 43.7
     - 38.3
     - 60
   * - port skew (ps)
     - 22.6
     - 27.3
     - 22.8
     -
   * - ``make check-clock``: latest sink with the SRAM pins, spread (ps)
     - 337.0, 72.0
     - 349.5, 76.8
     - 338.5, 72.2
     - 350, 80
   * - placed cells, synthesized cells
     - 44,874, 36,853
     - 45,138, 37,075
     - 45,111, 37,075
     -
   * - nets rerouted
     -
     - 34,117
     - 3,101
     - goal 1,100
   * - power (mW), IR drop
     - 110.5, 2.24%
     - 110.7, 2.24%
     - 110.6, 2.24%
     - IR drop 3%
   * - workload (SIMD operations per cycle)
     - 0.9697
     - 0.9697
     - 0.9697
     - 0.9

Worst paths
-----------

The five worst setup paths at SS end at the new event flops of the lanes::

    +30.4 ps  g_lane[6].ac_select   -> g_lane[6].acc_saturated
    +37.7 ps  g_lane[7].ac_select   -> g_lane[7].acc_saturated
    +39.0 ps  g_lane[2].rs_shift[3] -> g_lane[2].clamped
    +57.2 ps  g_lane[3].rs_select   -> g_lane[3].clamped
    +57.2 ps  g_lane[5].ac_select   -> g_lane[5].acc_saturated

The release 1.0 paths that limited setup (multipliers and row addresses, +70.6 ps in ``signoff_07``) are no longer the worst. The worst hold paths at FF are two new scan hops into the response flops, ``g_slice[0].u_row_slice.g_vwr[3].g_group[3].bits[16]`` to ``u_csr.sat_response[1]/SI`` (+5.0 ps; launch clock 189.1 ps, capture 225.0 ps, on two leaf nets 60 um apart) and ``g_vwr[2].g_group[1].bits[21]`` to ``u_csr.sat_response[12]/SI`` (+5.9 ps), then release 1.0's ``ac_clear`` path in lane 2 (+7.9 ps). The repair stage's hold margin, in the router's timer, had left +6.5 ps on the first of them.
