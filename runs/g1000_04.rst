g1000_04: the 2.0 layout with release 1.0's pins
=================================================

``g1000_03a`` was placed with its own pins. The pin placer takes the netlist into account, and for the 2.0 netlist it put 318 of the 390 pins elsewhere than release 1.0's floorplan has them (``make g1000-check-pins`` in a CI run of commit 8c31bcc), so that layout was no drop-in and was stopped in its routed repair. From commit dce556a on, the grade's floorplan copies every signal pin of release 1.0's floorplan (``PIN_REFERENCE_DEF``), and the PINS sections of the two floorplans are the same text. ``g1000_04`` is the same RTL and settings as ``g1000_03a`` with those pins, built by ``make g1000-flow-gds`` on eight threads. It is the layout that the first whole sign-off of release 2.0 judges.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - figure
     - placed
     - repair
     - global route
     - routed repair
     - fill, extracted
   * - setup WNS at SS, flow constraints (ps)
     - +0.8
     - -43.6
     - -32.9
     - +6.3
     - +6.3
   * - hold WNS at FF (ps)
     - -2.3
     - +5.3
     - +9.3
     - +7.4
     - +7.4
   * - standard cells
     - 46,844
     - 48,340
     - 48,847
     -
     - 48,879
   * - hold buffers
     -
     - 391
     - 898
     -
     - 898
   * - SLVT share
     - 13.8%
     - 11.2%
     -
     -
     - 11.7%

Detailed route took 1,411 s and ended with no marker, and the routed repair's round of shorts found none. Wire length is 1,159,093 um and cell area 7,780.8 um2. In ``g1000_03a`` the same RTL had left 64 markers after detailed route, most of them shorts over ``g_slice[0].u_row_slice.g_bank[2].u_spad_ram.u_macro``.

Worst setup path by class at SS, ``func``, on the fill stage's extracted wires (ps):

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 34

   * - class
     - slack
     - launch
     - cells
     - skew
     - path
   * - row address
     - +11.5
     - 72.9
     - 835.4
     - 0.0
     - ``u_sequencer.is_rt_sreg[0]`` to ``rt_row[9]``
   * - product sum
     - +13.8
     - 79.0
     - 819.4
     - -36.7
     - ``g_lane[6].u_mac_lane.partial[9]`` to ``product``
   * - control-store read
     - +16.9
     - 239.8
     - 693.6
     - +25.7
     - ``u_cstore_ram_lo.u_macro`` to ``u_sequencer.plan_read[4]``
   * - accumulator
     - +46.8
     - 86.5
     - 805.3
     - -6.0
     -
   * - control-store address
     - +60.6
     - 127.9
     - 626.4
     - -25.9
     - ``u_sequencer.f1_pc[7]`` to the macro's address
   * - write-back
     - +64.9
     -
     -
     -
     -
   * - ``m_axis_tready``
     - +69.6
     -
     - 130.7
     -
     - behind the 560 ps budget
   * - register read
     - +90.2
     -
     -
     -
     -
   * - output ring rows
     - +114.4
     -
     -
     -
     -
   * - ``s_axis_*`` inputs
     - +206.7
     -
     -
     -
     - behind the 400 ps budget
   * - crossings
     - +697.3
     -
     -
     -
     - bounded by 1000 ps

``core_clk`` reaches the registers at 294.0 to 337.7 ps (skew 43.7 ps) and the SRAM clock pins at 270.6 to 307.7 ps, so the skew with the SRAM pins is 67.1 ps and the latest sink is 12.3 ps inside the 350 ps limit. At global route the latest register had been at 348.8 ps.

The global route figures again show the spread between placements: the product sum was -22.1 ps there, against +12.4 ps in ``g1000_03a``, and the routed repair brought it to +13.8 ps.

Rebuilt from a clean checkout
-----------------------------

``make g1000-flow-gds CPUS=0-7 THREADS=8`` in a fresh clone of commit 2f3c18b, with an empty home folder, an empty build folder and the locked limits beside it, rebuilt release 1.0's floorplan and then the whole 2.0 layout in 34 minutes. Its ``final.def`` (MD5 ``02b0b7b0560ad3b1f89e711e8ca13dc6``) and ``final.gds`` (MD5 ``54621fcf8ee0f48b90fe74804d1810f3``) are the same files as those of ``g1000_04`` in the working tree. The sign-off and the hand-off were not run again in that clone.
