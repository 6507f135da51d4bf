signoff_10: whole sign-off of the release 1.2 layout eco_07, with the figures recorded
=====================================================================================

``make signoff-eco12 CPUS=0-11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/rawang_dsp_eco12.toml`` on the layout of run ``eco_07`` (commit 8a5bd38 for the layout; the configuration as committed), in a checkout with the locked limits beside it, and then the project's own checks on the 1.2 netlist, database and patched RTL. A pending row for the goal on rerouted nets was in ``signoff/pending`` from the start, with ``eco_05``'s figure; it was renewed with this run's figure afterwards. The sign-off took 48 minutes and ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  frozen       9 of 9 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 1172 s
    PASS  slack        36 of 36 items passed, 1499 s
    PASS  clocks       16 of 16 items passed, 2438 s
    PASS  routing      6 of 6 items passed, 2815 s
    PASS  mutants      2 of 2 items passed, 2847 s
    PASS  drc          3 of 3 items passed, 2862 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1665 (at most 1124)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rawang_dsp-eco12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals: cells moved 0 (at most 0), cells resized 0 (at most 0), cells added 56 (at most 83), cells removed 49 (at most 49), nets rerouted 1,665 (at most 1,124). The frozen check found no change of ports, pins, pin order, outline, placement, clock tree or M8 and M9 beyond the 49 swept gates that ``[frozen]`` lists, and ``make eco12-frozen-config`` wrote the committed table again. The drawn mutants and the coverage include the decode case; the hand mutants of the decode are in ``runs/eco_05.rst``.

The project's own checks::

    PASS scan shift on final.v: 16 chains of 337 to 596 flops, 9277 flops, 2323 bits checked
    PASS manufacturability rules on final.odb: padding 0 exceptions (22395 padded cells), bands 0 exceptions (48889 routed signal nets and the supply), clock 0 exceptions (379 upper core_clk nets)
    PASS core_clk tree at SS on final.odb: insertion 338.6 ps, skew 72.2 ps over 8958 sinks (extracted), SLVT 9.8%
    PASS reset: 0 of 5 output ports unknown after reset, 257 samples over 64 cycles of the slowest clock from the release
    floorplan and scan targets: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signoff_09 (release 1.1)
     - signoff_10 (release 1.2)
     - limit
   * - setup, worst over both modes, SS (ps)
     - +30.4
     - +31.4
     - 0, with 30 ps uncertainty and 5% derates
   * - setup at TT and FF (ps)
     - +204.3, +267.0
     - +203.5, +267.2
     -
   * - hold, worst, FF (ps)
     - +4.99
     - +4.98
     - 0, with 8 ps uncertainty
   * - hold at SS and TT (ps)
     - +22.4, +12.1
     - +22.4, +12.1
     -
   * - shift setup at SS (ps)
     - +750.9
     - +750.8
     -
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 300.4
     - 301.1
     -
   * - ``core_clk`` skew at the registers (ps)
     - 43.4
     - 42.5
     - 80
   * - clock slew, port skew (ps)
     - 38.3, 22.8
     - 38.3, 22.5
     - 60
   * - placed cells, synthesized cells
     - 45,111, 37,075
     - 45,118, 37,007
     -
   * - power (mW), IR drop
     - 110.6, 2.24%
     - 110.6, 2.24%
     - IR drop 3%
   * - workload (SIMD operations per cycle)
     - 0.9697
     - 0.9697
     - 0.9

The worst hold path at FF is still release 1.1's scan hop into ``u_csr.sat_response[1]``, 7 fs below release 1.1's figure, since the wires around it were extracted again after neighbours moved; the edit adds no flop and no scan hop. Not checked: the SRAMs are empty cells in the GDS, figures through them, power and IR drop are estimates, and about 160 multiplier product bits rest on random simulation in ``rtl``.
