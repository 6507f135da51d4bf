eco_07: the release 1.2 ECO with a deterministic point search
=============================================================

This is ``eco_05`` (``runs/eco_05.rst``) with the point search's candidates sorted (commit 8a5bd38), built with ``make eco12-gds CPUS=0-7 THREADS=8`` on ``eco_03``. It is the layout of release 1.2.

Edit
----

Two runs of the search with different Python hash seeds gave the same edit, byte for byte. It has the same size as those of ``eco_05`` and of the release run: 44 points, 110 loads moved, 53 cells copied, 49 gates swept and 49 nets emptied, 135 nets routed again, but other nets of equal value are reused. The equivalence stage proved it equal to the patched synthesized netlist, so the bounds derived in ``runs/eco_05.rst`` before the route apply to it unchanged (cells added 83, cells removed 49, nets rerouted 1,124).

Route and results
-----------------

The route stage left 3 shorts on M4. The clear stage needed two rounds of 6 nets each and 27 minutes, and the repair stage added 3 buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - nets against ``eco_03``, after
     - changed
     - added, removed
     - all
   * - route
     - 1,156
     - 53, 49
     - 1,258
   * - clear
     - 1,399
     - 53, 49
     - 1,501
   * - repair and fill (``final.def``)
     - 1,560
     - 56, 49
     - **1,665**

So nets rerouted misses its bound of 1,124 again, by more than ``eco_05`` (1,534) and the release run's draw (1,472). Three draws of the same edit, which differ only in which of several equal nets they reuse, spread over 193 nets, and the route alone already moves 7.9 untouched nets for each net it routes. The moves gather at x = 72 to 80 um and y = 104 to 144 um as before (25,296 of 44,876 changed statements), where slice 0's strap column crosses the band. The goal stays in ``signoff/pending`` with this layout's figure.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (fill stage, both corners loaded)
     - eco_05
     - eco_07
   * - cells, cell area (um2)
     - 45,118, 7,419.9
     - 45,118, 7,419.9
   * - setup at SS, worst (ps)
     - +14.5
     - +11.1
   * - hold at FF, worst (ps)
     - +7.2
     - +6.5
   * - ``core_clk`` insertion at the registers, SS (ps)
     - 294.3 to 338.5, mean 319.3
     - 295.2 to 338.6, mean 319.8
   * - skew at the registers (ps)
     - 44.2
     - 43.5
   * - router markers after the clear stage
     - 0
     - 0

``final.def`` MD5 ``50be3282f6ea768ab4221dec583d3229``, GDS ``001a553c3566992f5fdd45892ab801a7``. The layout has been built once; a second build that shows the same checksums is the release run's to make.

Sign-off
--------

The whole sign-off ``signoff_10`` (``runs/signoff_10.rst``) ended ``SIGNOFF OPEN rawang_dsp-eco12 (not signed off): 28 passed; open: goals``, with every check of the block passing in both modes at every corner (setup +31.4 ps at SS, hold +4.98 ps at FF) and every own check passing. Of the goals only nets rerouted fails (1,665 of at most 1,124).
