g900_02: the release 1.4 layout
===============================

Release 1.4 is release 1.2's RTL with the host bridge of ``g900/rtl.patch``, which ends an ERROR at a core reset by the seventh ``hclk`` edge. ``make signoff SIGNOFF_FLAGS=--record`` built it with ``make g900-flow-gds`` on eight threads (CPUs 0 to 7) in the working tree of commit 0bfd210, beside the 2.2 layout on the other cores, in 5 minutes. Its ``final.def`` has MD5 ``4dea6db9ee5c93801619da13d2090fc3`` and its ``final.gds`` ``efc69b0af04349f016d9f47a70ee5994``. The clean clone of ``signoff_14`` gave the same files, also after the ECO stage's clock-layer round, which found no net to move here.

Routing at the host column
--------------------------

The first run of the 1.4 RTL with release 1.3's flow routed with 53 violations left, 48 of them M6 shorts, and the flow's short rounds did not bring them down (61, 56 and 62 after each round). The 1 GHz grade left 90. Release 1.3's placement of nearly the same netlist had routed clean, and rebuilding release 1.3 here gave its recorded files again, so the tools were not the cause. The router named slice 0's south bank 2 as the block most wires crossed, and 40 of the shorts lay over that macro's east edge at y = 72 to 85 um, where its address, enable and clock pins are. The nets were short ones from a gate east of the macro (x = 46 to 54 um) to a host register in the west column (x = 11 to 24 um): the staging and payload multiplexers of the AHB slave and the bridge. Global placement had left about 620 of the host's unnamed gates outside the host region, and their wires crossed the macro on M6.

We tried these, each from global placement, and judged them at global route and then at detailed route:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - change over release 1.3's flow
     - global route
     - detailed route
   * - none
     - 133% at worst, 8.4% of the die over 100%
     - 53 violations
   * - none, three more calls of the router
     -
     - 53, 50, 50
   * - none, the nets within 1 um of each violation rerouted (a trial ECO)
     -
     - 167
   * - host gates in the host region
     - overflow of 248 tracks at slice 1 (152%)
     -
   * - host gates in the host region, density 0.65
     - 133%, 8.5%
     - 85
   * - every unit's unnamed gates in its region
     - 148%, 6.4%
     - 141, stopped
   * - soft blockages over the spine mouths, 16 um deep
     - overflow of 274 tracks, setup -273 ps
     -
   * - host gates moved into the host column after global placement
     - 130%, 7.6%
     - clean

The last is the flow now (``host_gates move`` in ``flow/settings.tcl``): each host gate left outside the host box moves to the middle of its pins inside it, 621 of them, and the legalizer spreads them. The rest of the placement is the one of the first run.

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
     - +12.7
     - +17.1
     - -0.9
     - +12.5
   * - hold WNS (ps)
     - -0.1
     - +6.6
     - +8.0
     - +7.9

Detailed route took 169 s and left no violation. The layout has 45,127 placed cells and 7,453.8 um2 of cell area, with 1.129 m of wire; SLVT cells are 9.7% of the instances. The sign-off figures are in ``runs/signoff_14.rst``.
