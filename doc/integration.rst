Integration notes
=================

Rawang-DSP is delivered as one hard block, ``rawang_dsp``, which the SoC instantiates four times. This page is for the SoC team: what the block needs from its surroundings and what it promises at its boundary. The port behaviour itself is in ``interface.rst``.

Placement and pins
------------------

The block is a rectangle of 1.25:1, with the core at 280.80 by 224.64 um, fixed at run ``place_03``. The outline is fixed at RTL freeze. Pins sit on the edge of their neighbour:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - edge
     - neighbour
   * - ``s_axis_*``
     - west
     - digital front end, adjacent
   * - ``m_axis_*``
     - east
     - channel decoder, across the die
   * - AHB, ``hclk``, ``hresetn``, ``scan_*``
     - south, west end
     - SoC fabric and test controller
   * - ``core_clk``, ``core_rst_n``
     - southwest corner
     - SoC clock spine

The pin order on each edge is written by the flow from the placed database, and is delivered with the hand-off views.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and must arrive at the southwest corner from the SoC clock spine. The block's insertion delay target is at most 350 ps, the same as the other three clusters, so the SoC can balance the four with equal spine branches. ``hclk`` runs at 300 MHz and is asynchronous to ``core_clk``. Both clocks run at 10 ns in scan shift.

``core_rst_n`` is asynchronous at the pin and must be held low for at least four ``core_clk`` cycles with the clock running. ``hresetn`` follows the AHB rule: it is released on an ``hclk`` edge and is timed as an AHB input. Each reset acts on its own domain only.

The stream handshakes ``s_axis_tready`` and ``m_axis_tvalid`` come from ``core_clk`` registers and the synchronized reset, never from the pin, so a reset of the cluster alone gives the front end and the channel decoder only synchronous edges. They close right after the second ``core_clk`` edge with ``core_rst_n`` low. At power-up they are undefined until that edge, so the front end and the channel decoder must be held in reset until ``core_clk`` has made two edges with ``core_rst_n`` low. A power-up sequence that holds them in reset as long as the cluster, four cycles with the clock running, meets this.

Timing budgets
--------------

The port budgets of the specification are met inside the block, counted from the mean clock arrival at the block's registers:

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
     -

Every port is registered right at its edge, so the numbers above are register to pin with the block's own clock tree.

Power
-----

The block has one supply pair, VDD and VSS. It is fed from an M8 and M9 mesh, and M8 and M9 carry no signals. The static drop limit of 3% per rail is taken inside the block from its M9 feed points down to the rails, so the SoC grid above those points needs its own budget. The drop is computed with 3 mW per 256x128 macro and 1.5 mW per 256x64 macro added to the workload's power.

Routing over the block
----------------------

A quarter of the M6 and M7 tracks, in bands of 64 tracks in every 256 counted from the core origin, is kept free of every kind of metal inside the block, for the SoC's own nets crossing the cluster. The LEF abstract shows these bands open on M6 and M7. Everything else on M1 to M7 is taken by the block.

Test
----

The block has 16 scan chains: 15 on ``core_clk`` and one on ``hclk`` (``scan_in[15]`` to ``scan_out[15]``). ``scan_en`` holds every chain in shift. The SRAM macros are outside the chains. Chain lengths are listed in the run records.

Hand-off views
--------------

The hand-off is the GDS, a LEF abstract with the reserved bands, Liberty timing models at the slow and fast corners, the final netlist, SPEF, the SDC of both modes and the pin order. ``make handoff`` builds them into ``build/handoff/``, and ``handoff.rst`` says how each is made and what is checked. The views are built from the signed-off layout of run ``route_12`` (``runs/signoff_04.rst``).
