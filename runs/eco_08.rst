eco_08: the release 1.2 route with every other net held as special wiring
=========================================================================

This run builds release 1.2 as ``eco_07`` (``runs/eco_07.rst``) did, with the same edit, placement and later stages, and a new route stage for release 1.2 alone: ``make eco12-gds CPUS=0-7 THREADS=8``: stage scripts of commit bdf67d8, built again after commit 2936d47 with the same ``final.def``. The stage scripts of release 1.1 are unchanged, so release 1.1 still rebuilds as before. It is the layout of release 1.2.

Why the route stage changed
---------------------------

In ``eco_05`` and ``eco_07`` the router moved 7 to 8 untouched nets for each of the 135 nets that it routed, since it moves sound wires of other nets to make way (``runs/eco_07.rst``), and nets rerouted came to 1,534 and 1,665 against the bound of 1,124. ``eco_06`` (``runs/eco_06.rst``) held the neighbours as routing obstructions: that stopped the moves, but 11 pins of new cells had no way in, and with the nets beside the new cells left free the router stalled on spacing to the obstructions.

The new stage holds the other nets as special wiring, which the router neither moves nor routes but which keeps its net, and frees only the nets that would shut a pin in:

1. ``eco12/route_prepare.tcl`` writes the placed database, with the touched nets unrouted, as a DEF.
2. ``eco12/route_held.tcl`` reads that DEF into a scratch design. Every routed signal net that is not touched becomes a special net, its wire shapes special wires. Nets are freed instead where wire on metal 1 or 2 or a via 1 lies within 0.036 um of a pin of a new cell, or where a via 1 stands on no pin of the net's own (a stub left by a swept load). Clock nets are never freed. The free nets are routed globally and in detail; where markers stay, the held nets with wire within 0.5 um of them are freed and the route runs again, at most three rounds.
3. ``scripts/def_wires.py`` reads the wiring of the routed nets from the scratch DEF, and ``eco12/route_splice.tcl`` writes it into the placed database, whose other nets keep the wires they had.
4. ``scripts/def_wires.py compare`` checks the spliced database, written as DEF: each routed net's entry equals the scratch design's, and every other net's equals the placed DEF's, word for word. It fails on a held net moved by one track (``make check-def-wires-bad``).

Route
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - nets held as special wiring
     - 48,619 with 1,421,292 shapes
   * - freed over pins of new cells, freed with a stub
     - 113, 19
   * - markers after the first route
     - 2 shorts, at x = 77.3 um on M4 and M2, beside slice 0's strap pair
   * - freed near them, round 1
     - 94
   * - markers after the second route
     - 0
   * - nets routed in the scratch design, of which wiring changed
     - 361, 354
   * - splice check
     - passed: 48,914 nets as expected
   * - route stage, wall time
     - 383 s (``eco_07``: 754 s and a clear stage of 1,592 s)

The real database then had no markers (``3_clear.rpt`` empty), so the clear stage changed nothing. The repair stage added 5 slew buffers (``load_slew12851`` to ``load_slew12855``) and routed their nets, with the router free to move neighbours there.

Nets rerouted
-------------

Counted by ``scripts/route_changes.py build/eco/final.def DEF --touched build/eco12/touched.txt``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - after
     - changed
     - added, removed
     - all
     - ``eco_07``
   * - route (``route/spliced.def``)
     - 301
     - 53, 49
     - 403
     - 1,258
   * - repair and fill (``final.def``)
     - 382
     - 58, 49
     - **489**
     - 1,665

Of the changed nets, 82 are touched nets whose pins changed and 219 after the route (300 at the end) are nets that were freed or that the repair's route moved. The bound of 1,124, derived before the first route in ``runs/eco_05.rst``, is unchanged; the count is 44% of it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (fill stage, both corners loaded)
     - eco_07
     - eco_08
   * - cells, cell area (um2)
     - 45,118, 7,419.9
     - 45,120, 7,420.1
   * - cells added, removed
     - 56, 49
     - 58, 49
   * - setup at SS, worst (ps)
     - +11.1
     - +15.5
   * - hold at FF, worst (ps)
     - +6.5
     - +6.8
   * - ``core_clk`` insertion at the registers, SS (ps)
     - 295.2 to 338.6, mean 319.8
     - 295.1 to 338.5, mean 319.9
   * - skew at the registers (ps)
     - 43.5
     - 43.3
   * - router markers after the clear stage
     - 0
     - 0

The worst hold path runs from a vector register flop of slice 0 to ``u_csr.sat_response[1]`` (+6.8 ps). ``final.def`` MD5 ``05c2d65ff1743711849dcbe12805c24c``, GDS ``9f47e15c831446616a50d0c6f61e6092``. The layout was built twice in the working tree with the same ``final.def``, and the release run of commit df2bd95 built it again from a clean checkout with the same ``final.def`` and GDS, and signed it off (``runs/release_1.2.rst``).
