g1000_01: release 1.2's RTL at 1.000 ns with release 1.0's flow
================================================================

The trial of the 1 GHz grade takes release 1.2's RTL unchanged through synthesis, placement, the tree, repair and global route at 1.000 ns, with release 1.0's flow settings, scan flops, clock gates, 5% OCV and 30 ps setup uncertainty (``make g1000-flow-groute`` at commit 4fa3e19 with the file lists passed, eight threads). ``make g1000-flow-class-record`` then gives the worst setup path of each class at SS in the ``func`` mode on each stage.

A first run failed as a trial. The grade's make call let the calling make's exported ``RTL_FILES`` through, so synthesis read release 1.0's RTL (no ``SAT_FLAGS``, no register window decode). Its figures were read in the first review of the plan (``doc/design_review.rst``, G1 to G4) before the fault was found from the register names. It placed at -108.1 ps and reached global route at -72.5 ps, with the old register read decode as its worst path. The grade's make include now passes the file lists of the grade's ``design.json``, and the run below is the trial of record.

Worst setup path by class
-------------------------

Slack in ps at SS. Placed timing uses wire estimates and ideal clocks, repair the built tree on wire estimates, and global route its guides.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - class
     - placed
     - repair
     - global route
     - worst path at global route (launch, cells, wire, skew in ps)
   * - product sum
     - +8.0
     - -57.2
     - -57.0
     - ``g_lane[2].u_mac_lane.partial[23]`` to ``product``: 76.0, 910.5, 3.9, -13.5
   * - ``m_axis_tready``
     - +18.1
     - -10.5
     - -24.5
     - port (560.0 budget) to ``u_stream_out.read_req``: 329.7 cells, 11.8 wire
   * - control-store read
     - +15.7
     - +10.7
     - -15.3
     - ``u_cstore_ram_lo.u_macro`` to ``u_sequencer.plan_read[1]``: 239.8, 683.7, 44.9, +12.3
   * - accumulator
     - +2.6
     - +26.6
     - +8.5
     - ``g_lane[5].u_mac_lane.acc_one_low[0]`` to ``acc_one``: 74.0, 835.0, 3.3, -32.7
   * - row address
     - +77.7
     - +56.1
     - +24.5
     - ``u_sequencer.is_rt_sreg[1]`` to ``rt_row[7]``: 89.5, 771.9, 42.8, -15.6
   * - control-store address
     - +61.5
     - +80.4
     - +45.3
     - ``u_sequencer.fetch_left[36]`` to the macro's address
   * - write-back
     - +91.2
     - +109.1
     - +81.1
     -
   * - clock gate enables
     - +200.8
     - +113.4
     - +94.3
     - ``m_axis_tready`` into the stream-out port gates
   * - ``s_axis_*`` inputs
     - +278.6
     - +172.9
     - +141.6
     -
   * - crossings, hclk to core_clk and back
     - +618.1, +780.8
     - +616.5, +783.2
     - +576.6, +724.6
     - bounded by 1000 ps

Repair widens the product sum's miss because the tree clocks the lane's ``product`` registers up to 14 ps before its ``partial`` registers, and the product sum is 911 ps of cells in a 20-stage ripple that sizing can't shorten further. ``m_axis_tready`` loses its placed slack once the port budget counts from the built tree's mean arrival.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - placed
     - repair
     - global route
   * - setup WNS at SS, flow constraints (ps)
     - +2.6
     - -57.2
     - -57.0
   * - setup TNS at SS (ps)
     - 0.0
     - -618.7
     - -761.3
   * - hold WNS at FF (ps)
     -
     - +5.2
     - +6.0
   * - standard cells
     - 42,912
     - 44,216
     - 44,676
   * - hold buffers
     -
     - 380
     - 840
   * - SLVT share
     - 10.5%
     - 13.5%
     - 13.3%
   * - ``core_clk`` insertion at SS, registers (ps)
     -
     - 259.7 to 291.2
     - 294.7 to 339.9
   * - skew at the registers / with the SRAM pins (ps)
     -
     - 31.5 / 60.5
     - 45.2 / 81.1

Synthesis gave 37,025 cells and 9,277 registers. Global route left no overflow, but warned that 8% of the die asks for more than detailed routing can fill, up to 130% near (138.2, 80.6) um, in the band between slices 1 and 2.

At global route the skew with the SRAM pins is 81.1 ps, over the 80 ps limit, while the registers alone spread over 45.2 ps. The SRAMs lead the register mean by 40 ps there.

Next
----

The plan's changes S1 to S4 take the four failing classes at their cause, and S5 the control-store read. The tree gets the SRAM lead trimmed so that the skew with the SRAM pins stays inside 80 ps. The trial is not taken further.
