Integration notes
=================

Rawang-DSP is delivered as one hard block, ``rawang_dsp``, which the SoC instantiates four times. This page is for the SoC team: what the block needs from its surroundings and what it promises at its boundary. The port behaviour itself is in ``interface.rst``.

Placement and pins
------------------

The block is 283.50 by 226.80 um, exactly 1.25:1, with its origin at the southwest corner. The core starts at (1.35, 1.08) um and measures 280.80 by 224.64 um. The block is built, timed and checked in orientation R0 (N) only, and that is the orientation we release. Each interface then faces its neighbour, and the reserved bands (below) sit where this page gives them. A mirrored instance would put the stream ports on the wrong sides, and since neither side of the block is a whole number of M6 or M7 pitches (0.064 um), its tracks would no longer fall on the SoC's grid. The SoC should place each instance with its origin on a multiple of 1.728 um in x and 8.64 um in y, the common multiples of the 0.054 um site, the 0.27 um row and the 0.064 um M6 and M7 pitch, so that rows and tracks line up with the SoC's own.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - edge
     - neighbour
   * - ``s_axis_*``
     - west, M4
     - digital front end, adjacent
   * - ``m_axis_*``
     - east, M4
     - channel decoder, across the die
   * - AHB, ``hclk``, ``hresetn``, ``scan_*``
     - south, M5, west end
     - SoC fabric and test controller
   * - ``core_clk``, ``core_rst_n``
     - south, M5, southwest corner
     - SoC clock spine

The pin order comes with the hand-off as ``rawang_dsp_pins.csv``, one row per signal pin with the columns ``edge``, ``order``, ``pin``, ``layer`` and ``position_um``. South and north pins are numbered from the west end, west and east pins from the south end, and ``position_um`` is the pin's centre along its edge from the block's southwest corner. In route_15 the first rows are ``south,1,core_clk,M5,1.932`` and ``south,2,core_rst_n,M5,2.556``. The south edge carries 128 pins, the west and east edges 130 each and the north edge none. ``doc/handoff.rst`` describes the file and the checks on it.

Reserved bands
--------------

A quarter of the M6 and M7 tracks, in bands of 64 tracks in every 256, is kept free of all metal inside the block for the SoC's own nets across the cluster. The LEF abstract leaves them open. Positions are from the block's origin:

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 24 22

   * - layer
     - direction
     - first band (um)
     - band period (um)
     - bands
   * - M6
     - horizontal
     - y = 1.072 to 5.168
     - 16.384
     - 14, the last at 214.064 to 218.160
   * - M7
     - vertical
     - x = 1.328 to 5.424
     - 16.384
     - 18, the last at 279.856 to 283.500, cut by the east edge

Everything else on M1 to M7 is taken by the block, and M8 and M9 carry only its supply mesh.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz (1 GHz in the 2.x grade) and enters at the pin 1.932 um from the southwest corner on M5, from the SoC clock spine. ``hclk`` runs at 300 MHz, is asynchronous to ``core_clk``, and enters on the south edge at 24.588 um. Either clock may run slower, as long as ``core_clk`` stays at least 1.5 times as fast as ``hclk``, which the host bridge needs. Both clocks run at 10 ns in scan shift. The insertion delay from each pin to the block's sinks is:

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - clock
     - corner
     - earliest sink (ps)
     - mean (ps)
     - latest sink (ps)
   * - ``core_clk``
     - SS
     - 264.9
     - 317.3
     - 337.0
   * - ``core_clk``
     - FF
     - 182.7
     - 220.7
     - 240.7
   * - ``hclk``
     - SS
     - 91.9
     - 93.4
     - 94.7
   * - ``hclk``
     - FF
     - 57.2
     - 58.8
     - 60.1

The figures are the late arrival of the rising edge at every register and SRAM clock pin of route_15, from ``make timing-record``. The earliest ``core_clk`` sinks are the SRAMs, which are clocked about 37 ps ahead of the registers on purpose (``doc/plan.rst``). The insertion target of 350 ps is the same for all four clusters, so the SoC can balance the four with equal spine branches. The port budgets count from the mean, so the SoC should balance its own launch and capture registers for the stream interfaces to the mean arrival of the block it talks to.

``core_rst_n`` is asynchronous at the pin, and ``hresetn`` follows the AHB rule: it is released on an ``hclk`` edge and is timed as an AHB input. Each reset acts on its own domain only, and each must be held for four cycles of its own clock with that clock running. The sequences that the SoC must keep are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - what the SoC must do and what it sees
   * - power-up
     - start both clocks, and hold ``core_rst_n`` low for four ``core_clk`` cycles and for longer than one ``hclk`` period, and ``hresetn`` low for four ``hclk`` cycles. The core takes no host access until the ``hclk`` side has seen the core reset. ``s_axis_tready`` and ``m_axis_tvalid`` are undefined until ``core_clk`` has made two edges with ``core_rst_n`` low, so the front end and the channel decoder must stay in reset until then. Holding them in reset as long as the cluster meets this.
   * - ``core_rst_n`` alone
     - the stream handshakes close right after the second ``core_clk`` edge with the pin low and change only on rising ``core_clk`` edges. The pin must stay low for longer than one ``hclk`` period as well, with ``hclk`` running, because the core takes no host access after a core reset until the ``hclk`` side has seen that reset. The host side keeps running. An access that needs the core and is in flight when the pin falls gets its ERROR response ended by the seventh ``hclk`` edge after the fall, unless the core had already answered it, and accesses that need the core get ERROR until at most three ``hclk`` edges after the pin rises. No access answered ERROR is carried out after the reset.
   * - ``hresetn`` alone
     - the AHB slave answers OKAY with ``hreadyout`` high and abandons any access in flight. The core keeps running and the streams keep moving.

``doc/interface.rst`` (Resets) gives the cycle-level outcome of each.

Timing budgets
--------------

The block was closed to the port budgets of the specification, counted from the mean clock arrival at the block's registers. The minimum delay of every port is 0 ps, so the block carries the hold margin of its inputs itself.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - budget
     - meaning for the SoC
   * - stream in
     - 400 ps in and out
     - the front end may use the rest of the 1.111 ns cycle
   * - stream out
     - 560 ps in and out
     - the route across the die to the decoder may use the rest
   * - AHB
     - 1,650 ps in and out
     - half of the 3.333 ns ``hclk`` cycle
   * - scan
     - half the shift period
     - 5 ns of the 10 ns shift cycle

Every port is registered right at its edge, so the numbers above are register to pin with the block's own clock tree.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. The SoC connects to the block's M9 straps, which are its VDD and VSS pins. The mesh is M8 and M9 straps of 1.6 um at a 20 um pitch, VDD and VSS 1.6 um apart, and M8 and M9 carry no signals. The static drop limit of 3% per rail is taken inside the block from its M9 straps down to the rails, so the SoC grid above the straps needs its own budget. Sign-off computes the drop with 3 mW per 256x128 macro and 1.5 mW per 256x64 macro added to the workload's power, and feeds the grid at its M9 straps. The result is in the sign-off record named below.

Test
----

The block has 16 scan chains: 15 on ``core_clk`` and one on ``hclk`` (``scan_in[15]`` to ``scan_out[15]``). ``scan_en`` holds every chain in shift. The SRAM macros are outside the chains. Chain lengths are listed in the run records.

Hand-off views
--------------

The hand-off is the GDS, a LEF abstract with the reserved bands, Liberty timing models of both modes at the slow and fast corners, the final netlist, SPEF, the SDC of both modes and the pin order. The models are pessimistic by up to 17.6 ps on the AHB inputs against flat timing in OpenSTA, because the router that writes them treats tied gate inputs as switching together, and they agree within 2 ps elsewhere (``doc/handoff.rst``). The SoC must apply the block's 5% derates to the model cell and set its own bound on ``core_rst_n``, which the models leave out, and must supply the SRAM layouts. ``make handoff`` builds them into ``build/handoff/``, and ``handoff.rst`` says how each is made and what is checked. From release 1.1 the views are built from the layout of the ECO on ``route_15`` (``doc/eco_1.1.rst``). Its LEF abstract and pin order are those of release 1.0, so the SoC's floorplan is unchanged, and the netlist, SPEF, timing models and GDS are new.

The 1 GHz grade
---------------

Release 2.0 is the same block for the SoC's faster part, with ``core_clk`` at up to 1 GHz. It takes the same slot: the outline, the pins, the pin order, the reserved bands and the LEF abstract are release 1.0's, so the SoC's floorplan and its routing around the block stay as they are. What changes for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - 900 MHz grade (release 1.2, ``eco_08``)
     - 1 GHz grade (release 2.0, ``g1000_04``)
   * - ``core_clk`` period
     - 1.111 ns
     - 1.000 ns; the crossings and ``core_rst_n`` are bounded by one period, 1.000 ns
   * - ``hclk``, port budgets, uncertainties
     - 3.333 ns; 400, 560 and 1,650 ps
     - unchanged
   * - ``core_clk`` insertion, latest sink / mean at the registers
     - 338.5 ps / 301.2 ps
     - 337.7 ps / 303.1 ps
   * - skew at the registers / with the SRAM pins
     - 42.4 ps / 72.2 ps
     - 43.5 ps / 67.1 ps
   * - power on the FIR workload at TT
     - 110.6 mW
     - 117.2 mW (leakage 2.5 mW)
   * - static IR drop inside the block
     - 2.24% (15.7 mV)
     - 2.39% (16.7 mV)
   * - AHB wait states
     - set by the crossing
     - the same responses and data; fewer ``hclk`` cycles of wait, since the crossing is shorter with the faster ``core_clk``

The power rises by 6% on the same work per cycle, and the drop stays under 3% with the same M8 and M9 mesh. Both figures are estimates on the workload run of the sign-off, with the given SRAM powers, and come from ``runs/signoff_12.rst``. The timing models, the netlist, the SPEF, the SDC and the GDS of release 2.0 are new and must be taken together: the models carry the 1 GHz constraints, and the 900 MHz models do not time the 1 GHz part. ``make g1000-handoff`` writes them into ``build/handoff_2.0/`` with the 2.0 RTL as plain source files, and ``doc/handoff.rst``, Release 2.0, lists what differs from release 1.2's views. Both grades have the same scan chains in number and clock, but their contents follow each netlist, so the scan patterns of one grade do not fit the other.
