g1000_05: the release 2.1 layout
================================

Release 2.1 is release 2.0's RTL with the host bridge change of ``g900/rtl.patch``, which release 1.3 carries too, built with release 2.0's flow, settings and pins (``runs/g1000_04.rst``). ``make signoff SIGNOFF_FLAGS=--record`` built it with ``make g1000-flow-gds`` on eight threads (CPUs 8 to 14) at commit e5ad8a7 in the working tree, beside the 1.3 layout, in 8 minutes. Its ``final.def`` has MD5 ``5a70c44a768e872fe4879c8ab13b121f`` and its ``final.gds`` ``6f61c7a1668bef3373e388e3a1013797``.

Stages
------

Setup figures are the flow's own, at SS with the flow constraints, and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - placed
     - repair
     - global route
     - fill, extracted
   * - setup WNS (ps)
     - +9.6
     - -19.2
     - -57.1
     - -40.2
   * - hold WNS (ps)
     - -1.0
     - +7.5
     - +8.0
     - +8.9

From repair on, the flow's worst setup paths run from ``scan_en`` into ``hclk`` registers of the AHB slave (-57.5 ps to ``u_ahb_slave.hreadyout`` at global route). The flow leaves ``scan_en`` free, and no sign-off mode has these paths, since ``func`` holds ``scan_en`` at 0 and ``shift`` runs both clocks at 10 ns.

Detailed route took 312 s and left no marker. The layout has 49,500 placed cells and 7,793.3 um2 of cell area, with 1.177 m of wire.

Worst setup path by class in ``func`` at SS on the extracted wires, from ``make g1000-flow-class-record CLASS_STAGE=final CLASS_TIMING=spef`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - class
     - slack
     - path
   * - product sum (worst)
     - -2.3
     - ``g_lane[4].u_mac_lane.partial[39]`` to ``product[24]``
   * - control-store read
     - +17.9
     - ``u_cstore_ram_lo.u_macro`` to ``u_sequencer.plan_load[0]``
   * - row address
     - +37.7
     - ``u_sequencer.is_rt_sreg[0]`` to ``rt_row[9]``
   * - write-back
     - +47.6
     -
   * - control-store address
     - +55.8
     - ``u_sequencer.f1_pc[3]`` to the macro's address
   * - register read
     - +64.9
     -
   * - ``m_axis_tready``
     - +63.0
     - behind the 560 ps budget
   * - crossings
     - +704.3
     - bounded by one ``core_clk`` period

The sign-off reads +12.9 ps on the same product-sum path (``runs/signoff_13.rst``). The flow's own timing reads about 15 ps below the sign-off's on these paths, as in ``g1000_04`` (+6.3 against +20.7 ps), so the flow's -2.3 ps is no miss there. This placement came out 8 ps below ``g1000_04`` at sign-off, inside the spread between placements of one RTL that ``runs/g1000_04.rst`` records.

``core_clk`` reaches the sinks at 278.5 to 345.6 ps, so the skew with the SRAM pins is 67.1 ps, and the latest sink is 4.4 ps inside the 350 ps limit (``g1000_04``: 337.7 ps). SLVT cells are 13.5% of the instances.
