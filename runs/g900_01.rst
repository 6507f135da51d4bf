g900_01: the release 1.3 layout
===============================

Release 1.3 is release 1.2's RTL with the host bridge change of ``g900/rtl.patch``. We laid it out from its RTL with the flow of release 1.0 and the pins of release 1.0's floorplan (``PIN_REFERENCE_DEF``), rather than as a fourth ECO on ``eco_08``, so that the release stands on one placement and route of its own source. ``make signoff SIGNOFF_FLAGS=--record`` built it with ``make g900-flow-gds`` on eight threads (CPUs 0 to 7) at commit e5ad8a7 in the working tree, beside the 2.1 layout on the other cores, in 6 minutes. Its ``final.def`` has MD5 ``5be3c7fed621e17f63b036945399aa62`` and its ``final.gds`` ``0e54abb86e836aaf65ec62e32ef8e76d``.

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
     - -60.6
     - +20.7
     - -15.1
     - +12.0
   * - hold WNS (ps)
     - -1.4
     - +6.5
     - +7.6
     - +8.4

Detailed route took 252 s and left no marker. The layout has 45,222 placed cells and 7,437.5 um2 of cell area, with 1.143 m of wire.

Worst setup path by class in ``func`` at SS on the extracted wires, from ``make g900-flow-class-record CLASS_STAGE=final CLASS_TIMING=spef`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - class
     - slack
     - path
   * - logic (worst)
     - +12.0
     - ``u_csr.perf_count[128]`` to ``perf_count[159]``, the performance counter's carry
   * - multiplier
     - +25.7
     - ``g_lane[0].u_mac_lane.partial[1]`` to ``product[30]``
   * - register read
     - +49.9
     - ``u_host_bridge.req_addr[3]`` to ``u_csr.rsp_rdata[2]``
   * - sequencer, control-store write
     - +50.7
     -
   * - row address
     - +64.8
     - ``u_sequencer.is_rt_sreg[0]`` to ``rt_row[9]``
   * - ``m_axis_tready``
     - +24.3
     - behind the 560 ps budget
   * - crossings
     - +792.7
     - bounded by one ``core_clk`` period

The sign-off reads +20.7 ps on the same counter path (``runs/signoff_13.rst``). Release 1.2's ECO layout ``eco_08`` had +31.0 ps at sign-off, on release 1.0's placement of 1.111 ns logic, and release 1.0's ``route_15`` +70.6 ps.

``core_clk`` reaches the sinks at 261.7 to 337.2 ps, so the skew with the SRAM pins is 75.5 ps, inside the 80 ps limit and above ``eco_08``'s 72.2 ps, and the latest sink is 12.8 ps inside the 350 ps limit. SLVT cells are 8.9% of the instances.
