g1000_02 and g1000_03: the 2.0 RTL to global route
==================================================

``g1000_02`` is the first layout of the 2.0 RTL (commit 9020748, changes S1 to S6 of the plan and a register read rewritten as an AND-OR of one-hot selects), with LVT buffers at the SRAM clock pins. ``g1000_03a`` and ``g1000_03b`` follow from it and ran side by side on eight threads each. Both take the register read back to release 1.2's decode and repair setup once more on the guides' parasitics at global route. ``g1000_03b`` also takes the row address back to release 1.2's ``+`` inside the source case. ``g1000_03a`` is the one the plan keeps (commit 8c31bcc).

g1000_02
--------

Placed at +17.1 ps with ideal clocks, every class met there: the product sum at +23.7 ps (+8.0 in the trial), ``m_axis_tready`` at +132.1 ps (+18.1) and the control-store read at +34.4 ps. At global route the worst path was the register read at -101.8 ps, 843 ps of cells from ``u_host_bridge.req_addr[4]`` to ``u_csr.rsp_rdata[3]``:

::

    74.8  399.4  u_host_bridge.req_addr[4]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
   130.8  886.3  _46007_/Y (OA332x1_ASAP7_75t_SL)
   115.8 1013.4  _46012_/Y (AND5x1_ASAP7_75t_SL)
   103.0 1291.0  _46023_/Y (AND5x1_ASAP7_75t_SL)

Synthesis built the one-hot AND-OR as chains of five-input ANDs, each over 100 ps at SS. In the trial, release 1.2's decode had +38.3 ps on the same path, so the rewrite was dropped. The row address also lost slack (-25.2 ps against +24.5 in the trial), with the scalar register multiplexer taking 420 ps ahead of the adder. The run was stopped in detailed route.

g1000_03
--------

Worst setup path by class at global route, SS, ``func`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - class
     - trial ``g1000_01``
     - ``g1000_03a``
     - ``g1000_03b``
   * - product sum
     - -57.0
     - +12.4
     - +13.3
   * - ``m_axis_tready``
     - -24.5
     - +82.5
     - +93.7
   * - control-store read
     - -15.3
     - +17.0
     - +13.3
   * - accumulator
     - +8.5
     - +38.5
     - +68.4
   * - row address
     - +24.5
     - +22.8
     - +15.1
   * - register read
     - +38.3
     - +46.0
     - +93.3
   * - write-back
     - +81.1
     - +42.7
     - +30.4
   * - control-store address
     - +45.3
     - +46.6
     - +33.0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``g1000_03a``
     - ``g1000_03b``
   * - placed setup WNS, ideal clocks (ps)
     - -3.0
     - -61.7
   * - setup WNS at global route, flow constraints (ps)
     - +0.7
     - +7.1
   * - hold WNS at FF (ps)
     - +7.4
     - +8.5
   * - standard cells
     - 49,581
     - 48,239
   * - hold buffers
     - 1,131
     - 782
   * - SLVT share
     - 12.6%
     - 11.3%
   * - insertion at the registers (ps)
     - 302.9 to 351.1
     - 297.6 to 365.4
   * - skew at the registers / with the SRAM pins (ps)
     - 48.2 / 73.4
     - 67.8 / 85.4

Both close setup at global route. The two differ by the row address text alone, yet placed 59 ps apart, because synthesis draws the cells anew for any change of the text. At global route they are within 7 ps, so the row address change is kept as the plan has it. ``g1000_03b``'s tree is worse on both clock figures.

In ``g1000_03a`` the latest register, in ``u_operand_select.g_group[1].current_bits``, is clocked at 351.1 ps, 1.1 ps over the insertion limit on global route estimates. The LVT buffers at the SRAM clock pins brought the skew with the SRAM pins from 81.1 ps to 73.4 ps.

Next
----

``g1000_03a`` goes on to detailed route, the routed repair, fill and GDS, where the clock figures are read on extracted wires.
