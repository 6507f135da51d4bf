Lane count decision
===================

``LANES`` was set from the synthesized cell count plus the additions measured at the first placement (run ``place_03``), to come nearest the planned 50,000 cells. Both lane counts were synthesized with the same script, libraries and constraints at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 8 lanes
     - 4 lanes
   * - synthesized cells (macros aside)
     - 36,890
     - 30,605
   * - registers
     - 9,228
     - 8,107
   * - synthesized area with the 18 macros (um2)
     - 29,156
     - 28,197
   * - of which standard cells (um2)
     - 5,280
     - 4,321
   * - added by placement repair (``place_03``)
     - 2,853
     - not placed
   * - clock tree, SRAM input hold and shift hold (plan estimate)
     - 8,000 to 12,000
     - 8,000 to 12,000
   * - expected total
     - about 48,000 to 52,000
     - about 41,000 to 45,000

The eight-lane count lands on the planned size, and four lanes would fall about 7,000 cells short while halving throughput. ``LANES`` stays at 8. The four-lane build is kept working: it elaborates and synthesizes, the datapath unit bench runs at both counts, and the case ``random_l4`` is generated for it. The sign-off bench does not override parameters, so ``random_l4`` is not among its runs.

The area figures are the synthesis tool's own, taken before the scan swap, which adds about a fifth to the flop area. The 4-lane synthesis was made with ``LANES=4`` in the environment of the synthesis script, outside the Makefile's stamps.
