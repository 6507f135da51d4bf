signoff_04: whole sign-off of route_12, signed off
==================================================

The whole run (``signoff run signoff/rawang_dsp.toml -j 6``, pinned to ten cores) read route_12 again, the layout of the flow at commit 8dd3400, now with an empty pending list and the figures of ``signoff_03`` in ``runs/signoff.csv``. It took 63 minutes and ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rawang_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that did not apply have nothing to judge here: the configuration freezes nothing and lists no view to rebuild and no planted fault, the kit has no antenna rules, and the block holds no hardened sub-block.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - figure
     - value
     - limit or note
   * - setup slack, worst over both modes, SS (ps)
     - +33.6
     - 30 ps uncertainty and 5% derates included
   * - setup slack at TT and FF (ps)
     - +191.1 and +253.1
     -
   * - hold slack, worst, FF (ps)
     - +7.1
     - 8 ps uncertainty included
   * - hold slack at SS and TT (ps)
     - +21.0 and +12.1
     -
   * - shift mode setup at SS (ps)
     - +726.9
     - 10 ns period
   * - mean ``core_clk`` latency at the registers, SS (ps)
     - 290.4
     - the specification's 350 ps binds the latest sink, 337.6 ps in ``make check-clock``
   * - ``core_clk`` skew at the registers (ps)
     - 55.4
     - 80; 71.5 ps with the SRAM clock pins in ``make check-clock``
   * - port skew (ps)
     - 26.1
     - registers on port paths near the mean arrival, as the command counts it
   * - clock slew (ps)
     - 55.5
     - 60
   * - static IR drop
     - 2.24% (15.7 mV)
     - 3%, estimate
   * - power (mW)
     - 110.5
     - 96.9 of it in the SRAMs, estimate
   * - router markers, DRC errors
     - 0 and 0
     - 74,743 markers in the 14 rules that stock blocks also break, not judged
   * - placed cells, synthesized cells
     - 48,680 and 36,871
     -
   * - line and branch coverage
     - 98.9% and 98.5%
     -
   * - SIMD operations per cycle, workload
     - 0.9697
     - goal 0.9

Every figure that ``record`` compares lay within 2% of ``signoff_03``, as the layout was the same. The port skew rose from 15.4 ps on route_11 to 26.1 ps. Since route_12 the reset synchronizer's second flop launches both stream handshakes and counts among the port registers, and the tree's spread grew by 12.5 ps. Which of the two moved the figure was not separated.

Left out or estimated by the command itself: DRC ran on 134 of the die's 667 windows. Paths through the SRAMs, power and IR drop rest on their typical-only views and on a run without cell delays. The equivalence check left 160 of its 30,222 points (multiplier product bits) to 20,000 random cycles rather than a proof. The gate-level runs compared no ``scan_out`` port, which the project's own scan shift check covers on ``final.v``.
