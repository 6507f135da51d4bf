signoff_06: whole sign-off of route_15, with the figures recorded
================================================================

The whole run (``signoff run signoff/rawang_dsp.toml -j 6 --record``, pinned to twelve cores) read route_15, the layout of the flow at commit 367a8f4 with the 1.25:1 die, the early SRAM clocks and the scan chains grouped by clock leaf. The locked limits now include the die area goal. It took 54 minutes and ended::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rawang_dsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the run writes its figures to ``runs/signoff.csv`` instead of comparing them, so ``record`` had nothing to judge. The next whole run of this layout compares against these figures. The other five checks that did not apply have nothing to judge here, as in ``signoff_04``.

The run before it, ``signoff_05`` on route_14, was stopped after its equivalence and gate-level checks had failed (``runs/route_15.rst``), and recorded nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - signoff_04
     - signoff_06
     - limit or note
   * - layout
     - route_12
     - route_15
     -
   * - die (um2)
     - 64,175.3
     - 64,297.8
     - goal at most 64,298
   * - setup slack, worst over both modes, SS (ps)
     - +33.6
     - +70.6
     - 30 ps uncertainty and 5% derates included
   * - setup slack at TT and FF (ps)
     - +191.1 and +253.1
     - +203.9 and +267.0
     -
   * - hold slack, worst, FF (ps)
     - +7.1
     - +7.9
     - 8 ps uncertainty included
   * - hold slack at SS and TT (ps)
     - +21.0 and +12.1
     - +22.4 and +12.1
     -
   * - shift mode setup at SS (ps)
     - +726.9
     - +751.1
     - 10 ns period
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 290.4
     - 299.2
     - the 350 ps limit binds the latest sink, 337.0 ps in the flow's clock report
   * - ``core_clk`` skew at the registers (ps)
     - 55.4
     - 43.6
     - 80; 72.0 ps with the SRAM clock pins, on purpose (``runs/route_15.rst``)
   * - port skew (ps)
     - 26.1
     - 22.6
     -
   * - clock slew (ps)
     - 55.5
     - 37.7
     - 60
   * - static IR drop
     - 2.24% (15.7 mV)
     - 2.24% (15.7 mV)
     - 3%, estimate
   * - power (mW)
     - 110.5
     - 110.5
     - 96.9 of it in the SRAMs, estimate
   * - router markers, DRC errors
     - 0 and 0
     - 0 and 0
     - 73,750 markers in the rules that stock blocks also break, not judged
   * - placed cells, synthesized cells
     - 48,680 and 36,871
     - 44,874 and 36,871
     - about 50,000 planned
   * - cell area (um2)
     - 7,682.8
     - 7,384.2
     -
   * - wire length (um)
     - 1,161,580
     - 1,136,694
     -
   * - lines and branches covered
     - 98.9% and 98.5%
     - 98.9% and 98.5%
     -
   * - mutants caught
     - 29 of 30
     - 30 of 30
     - the DRAINED check of the ``loops`` run catches the last one
   * - workload
     - 0.9697
     - 0.9697
     - at least 0.9 SIMD operations per cycle

Worst paths
-----------

From the run's own reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), summarized by ``scripts/path_record.py --unit ns``. The reports carry no input pins, so the wire delay is inside the cell delays, and skew is the capture less the launch clock arrival with the common-path credit (ps).

.. list-table::
   :header-rows: 1
   :widths: 8 8 9 8 67

   * - slack
     - launch
     - logic and wire
     - skew
     - setup path at SS, and the part that dominates
   * - 70.6
     - 74.1
     - 865.0
     - -43.3
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[30]``, multiplier
   * - 80.8
     - 57.0
     - 886.7
     - -28.2
     - ``g_lane[6].u_mac_lane.partial_negate[0]`` to ``product[30]``, multiplier
   * - 82.5
     - 74.1
     - 862.8
     - -43.3
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[31]``, multiplier
   * - 82.8
     - 74.1
     - 856.8
     - -43.3
     - ``g_lane[1].u_mac_lane.partial[0]`` to ``product[29]``, multiplier
   * - 83.2
     - 56.9
     - 887.6
     - -33.0
     - ``u_sequencer.is_rt_sreg[0]`` to ``u_sequencer.rt_row[9]``, logic (row address adder)

.. list-table::
   :header-rows: 1
   :widths: 8 8 9 8 67

   * - slack
     - launch
     - logic and wire
     - skew
     - hold path at FF, and the part that dominates
   * - 7.9
     - 23.0
     - 0.1
     - 0.3
     - ``g_lane[2].u_mac_lane.ac_clear`` to the SI of ``product[29]``, scan shift hop
   * - 8.7
     - 26.8
     - 0.1
     - 4.1
     - ``g_lane[0].u_mac_lane.ac_clear`` to the SI of ``ac_accumulate``, scan shift hop
   * - 9.3
     - 32.4
     - 0.4
     - 9.9
     - ``g_slice[3].u_row_slice.g_vwr[2].g_group[3].bits[9]`` to the SI of ``g_vwr[1].g_group[3].bits[1]``, scan shift hop
   * - 9.3
     - 26.8
     - 0.1
     - 3.3
     - ``u_host_bridge.payload_wdata[25]`` to the SI of ``payload_wdata[31]``, scan shift hop
   * - 9.4
     - 25.0
     - 0.1
     - 0.1
     - ``g_lane[6].u_mac_lane.partial_negate[1]`` to the SI of ``partial[17]``, scan shift hop

Setup is limited by the lane multiplier's product sum and the sequencer's row address adder, both chains of full adders with about 70 to 80 ps in hand. Hold is limited by scan shift hops, where a flop's own clock-to-QN of about 25 ps meets the SI hold time and the 8 ps uncertainty. Sign-off reads setup 6.6 ps better and hold 0.1 ps better than the flow's own extraction (``runs/route_15.rst``). What we would try next is in that record.

Not checked
-----------

The equivalence check compared 30,222 points, of which 160 product bits of the multipliers rest on 20,000 random cycles rather than a proof. Figures through the SRAMs, power and IR drop are estimates. The project's own checks on this layout are in ``doc/checks.rst``.
