route_12: the stream ports closed by the synchronized reset
===========================================================

The RTL changed for design review R20. ``s_axis_tready`` and ``m_axis_tvalid`` were gated by the raw ``core_rst_n`` pin, and are now gated by the output of the ``core_clk`` reset synchronizer (commit 6d14279). The flow is that of route_11, and the whole layout was rebuilt from synthesis.

The reset synchronizer's second flop is now the launch register of both port paths, so its clock arrival counts among the port registers. The flow met both budgets with room, and the sign-off run ``signoff_03`` judged them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - route_11
     - route_12
   * - setup WNS at SS (ps)
     - +28.8
     - +26.8
   * - hold WNS at FF (ps)
     - +5.4
     - +7.3
   * - setup WNS at global route, SS (ps)
     - -47.6
     - -16.5
   * - router markers
     - 0
     - 0
   * - clock-rule exceptions (``make check-rules-routed``)
     - 0 on 392 nets
     - 0 on 390 nets
   * - insertion, latest sink, SS (ps)
     - 327.8
     - 337.6
   * - skew with macro pins, SS (ps)
     - 59.0
     - 71.5
   * - cells
     - 47,843
     - 48,680
   * - hold buffers
     - 4,106
     - 3,777
   * - wire length (um)
     - 1,193,264
     - 1,161,558
   * - detailed route (s)
     - 1,063
     - 1,831

Timing is from the flow's own extraction, and the clock figures from ``make check-clock`` on ``final.odb`` with its SPEF. The whole flow took 36 minutes on eight threads, 31 of them in detailed routing, which again met every router rule in its repair passes rather than in its first ones.

The tree's spread grew by 12.5 ps. The earliest sinks are the SRAM clock pins of slice 3 at 266 ps and the latest the operand registers of group 2 at 338 ps, so both ends are inside the specification's 350 ps insertion and 80 ps skew, but the plan's 60 ps skew target is missed by 11.5 ps as the project counts it (macro pins included). The sign-off command counts skew at the registers only.
