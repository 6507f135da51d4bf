g1000_06: the release 2.2 layout
================================

Release 2.2 is release 1.4's RTL with the 1 GHz grade's ``g1000/rtl.patch``. ``make signoff SIGNOFF_FLAGS=--record`` built it with ``make g1000-flow-gds`` on eight threads (CPUs 8 to 14) in the working tree of commit 0bfd210, beside the 1.4 layout, in 12 minutes. The clean clone of ``signoff_14`` gave the same files. The sign-off then found one upper ``core_clk`` net taken down to M4 by the router, and the ECO stage now routes such nets again on the clock layers alone (``runs/signoff_14.rst``). The final layout, from the ECO stage on, has ``final.def`` MD5 ``2c1c530b4382e0def3578e9f3e6232da`` and ``final.gds`` MD5 ``34922543e9c97b9d06e8218d1aa7c339``.

Routing
-------

The first run of the 2.2 RTL with release 2.1's flow routed with 90 violations left: shorts over the east edge of slice 0's south bank 2, from the host's unnamed gates to its registers, as at 900 MHz (``runs/g900_02.rst``), and shorts at the mouth of slice 2's south spine (x = 170 to 200 um, y = 70 to 88 um), where about 1,260 unnamed gates of the datapath and operand selection had settled beside the macros' address pins.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - change over release 2.1's flow
     - global route
     - detailed route
   * - none
     - no overflow (figures not kept)
     - 90 violations, three more calls 90, 69, 68
   * - host gates in the host region
     - 136%, 7.6% of the die over 100%
     - clean
   * - every unit's unnamed gates in its region
     - overflow of 49 tracks
     - 4,274
   * - host gates moved into the host column after global placement
     - 137%, 8.2%
     - 62, at slice 2's south spine

The grade therefore takes the host gates into the host region before global placement (``host_gates region`` in ``g1000/settings.tcl``), which gave a placement without the crowding at slice 2's spine. The 900 MHz grade takes the other way, since the same change overflowed its global route. Both are the same intent, the host's gates beside its registers, and which one routes depends on the placement that follows. The crowding at the spine mouths stays a weakness of the floorplan: it appears or not with small changes of the netlist.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - placed
     - repair
     - global route
     - fill, extracted
   * - setup WNS (ps)
     - +19.1
     - +16.0
     - +0.2
     - +13.6
   * - hold WNS (ps)
     - +6.1
     - +7.1
     - +7.6
     - +6.5

Detailed route took 638 s and left no violation, and the ECO stage rerouted ``_11480_`` with M5 to M7 alone. The layout has 49,468 placed cells and 7,842.8 um2 of cell area, with 1.155 m of wire; SLVT cells are 12.4% of the instances. The sign-off figures are in ``runs/signoff_14.rst``.
