Hand-off views
==============

Rawang-DSP goes to chip integration as one hard block, ``rawang_dsp``, placed four times in the SoC. The SoC team gets the layout, an abstract to place and route around it, timing models to time it at the top, and the netlist, parasitics and constraints to time it flat. ``make handoff`` writes all of them into ``build/handoff/`` from the routed layout that the sign-off configuration names under ``[files]`` (``def`` and ``gds`` in ``signoff/rawang_dsp.toml``), so the views and the sign-off always judge the same layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - contents
     - corner and mode
   * - ``rawang_dsp.gds``
     - the layout, copied from the flow's GDS merge
     -
   * - ``rawang_dsp.lef``
     - abstract with pins, supply pins and obstructions by layer
     -
   * - ``rawang_dsp_pins.csv``
     - pin order on each edge, for the neighbouring blocks
     -
   * - ``rawang_dsp.v``
     - netlist of the routed block, without fill and tap cells
     -
   * - ``rawang_dsp_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, ``func``
   * - ``rawang_dsp_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C, ``func``
   * - ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - parasitics of every routed net
     - slow, fast
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - the block's constraints as they stand on the routed layout
     - ``func``, ``shift``

The views are written by five sessions of the router, each of which reads the layout's DEF afresh. The logs, with the worst setup and hold slack that each timing session saw, are in ``build/handoff/logs/``.

Abstract
--------

The abstract closes every layer that the block uses (M1 to M9 and the threshold-voltage implants) over the whole outline, except for the reserved bands on M6 and M7. The manufacturability rules leave 64 of every 256 tracks on these two layers to the SoC's own nets. They are counted on the track grid from the core origin, and the flow keeps them free of all metal inside the block. In the abstract each band is an opening across the whole block, from half a pitch below its first track to half a pitch above its last.

With the M6 and M7 pitch of 0.064 um and the core origin at (1.08, 1.08) um, the first track at or above the origin is at 1.104 um, so the first band runs from 1.072 to 5.168 um, and a new band starts every 16.384 um. M6 is horizontal and has 14 bands across the 226.8 um height. M7 is vertical and has 18 across the 282.96 um width, the last one cut short by the end of the track grid at 282.928 um. We take the band positions from the same routine that placed the routing blockages, so the abstract and the layout cannot disagree.

Signal pins are on M4 (west and east edges) and M5 (south edge). VDD and VSS are pins on the M9 straps, where the SoC's M8 and M9 mesh connects.

Pin order
---------

``rawang_dsp_pins.csv`` is read from the placed pins of the layout. It has one row per pin, with the columns ``edge``, ``order``, ``pin``, ``layer`` and ``position_um``. Pins on the south and north edges are numbered from the west end, and pins on the west and east edges from the south end. The position is the pin's centre along its edge, measured from the block's southwest corner. For example, ``south,1,core_clk,M5,1.692`` is the first pin from the southwest corner. In the current floorplan the south edge carries 128 pins, the west and east edges 130 each and the north edge none. The supply pins are left out, since they are straps inside the outline.

Timing models and parasitics
----------------------------

Each timing model is written in a session that loads only its own corner's libraries. With both corners loaded, the fast model would get the slow corner's clock-to-output times, which hides hold misses at the top. The models are written in the functional mode, from the block's SDC with every ``set_driving_cell`` line left out. The timer would otherwise count the clock port's driving cell into every arc, and hold at the top would then read about 25 ps better than flat timing.

The session extracts the routed layout, writes the SPEF and reads it back before the model is written. ASAP7 has one set of extraction rules, so the slow and the fast SPEF carry the same values. They are kept as two files so that a flat timing run at the top can name one per corner.

The timing model leaves out exceptions given with ``-to`` or ``-through``. In our constraints these are only the clock-to-clock bounds of the host bridge crossing, which lie inside the block. The one port path that crosses clocks, ``core_rst_n`` into the ``hclk`` reset synchronizer, keeps its own ``-from`` exceptions. The SRAM macros have one typical view, so every arc through them is an estimate at both corners.

Constraints
-----------

The SDC of each mode is read in a session with both corners and their parasitics loaded, and written out flat. Port budgets count from the mean clock arrival at the registers, so each port delay in the written file names a reference register (``-reference_pin``). That register is the one whose clock arrival lies nearest the mean at both corners. The writer adds the slow library's name to every ``set_driving_cell``, and we take it out again, so that the driver comes from whichever corner the reader has loaded. The SDC is meant for timing the block itself, with ``rawang_dsp.v`` and a SPEF. At the SoC level the timing models stand in for it.

Running
-------

``make handoff`` first brings the flow up to its GDS, then writes the views and runs ``check-handoff``. On a shared machine the sessions can be held to two cores with ``make handoff CPUS=0-1 THREADS=2``. Views of another layout can be written without running the flow, for example ``make handoff HANDOFF_FLOW= HANDOFF_DEF=build/flow/9_route.def``. ``handoff-gds`` then fails unless the GDS named in the configuration is at least as new as that DEF. A router session is skipped while its inputs are unchanged.

Abstract check
--------------

``make check-handoff`` reads the abstract against the layout's DEF, the flow settings and the netlist. It computes the bands from the DEF's tracks and rows on its own and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - what is compared
   * - obstructed band
     - any obstruction or pin shape on M6 or M7 that reaches into a reserved band
   * - open layer
     - any part of M6 or M7 outside the bands that no obstruction covers
   * - missing pin
     - every bit of every port of the netlist's top module must be a pin with a shape
   * - extra pin
     - every signal pin must be a port of the netlist
   * - supplies
     - the abstract must have a power and a ground pin with shapes
   * - size
     - the abstract's size must equal the DEF's outline

``make check-handoff-bad`` runs the check on ``tests/cases/checks/abstract_bad.lef``, a small abstract that closes the second M6 band and has no pin for ``scan_out[1]``. The target passes only if the check fails and reports both faults.

What was not checked
--------------------

The views of run ``route_12`` come from the layout that ``signoff_04`` passed, and the abstract check passes on them. The timing-model sessions drop ``set_driving_cell`` and so see input transitions that no driver gives. Their own worst hold slack (-2.9 ps at FF, -0.4 ps at SS, on input ports) is therefore not a sign-off figure. The session of the ``func`` constraints, which keeps the drivers, saw +26.8 ps setup and +5.5 ps hold, and sign-off saw +33.6 and +7.1. The views themselves are checked only as far as the abstract check goes. In particular, the timing models are not compared with flat timing of the netlist and SPEF, which the sign-off does not judge either. The GDS is not compared with the abstract (top cell name, outline or pin shapes). The SRAM macros have no layout in the kit, so they are empty cells in the GDS and the SoC must supply their layout. No timing model is written for the ``shift`` mode.
