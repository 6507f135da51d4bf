eco_06: a trial of the release 1.2 route with the untouched nets held
====================================================================

The route of ``eco_05`` moved 992 untouched nets, and the clear stage 308 more (``runs/eco_05.rst``). This trial held them: in the route stage, on ``eco_05``'s placement, every routed signal net with a pin within 10 um of the touched nets' cells had its wire shapes copied as routing obstructions and was made special, so that the router could neither move it nor route it, and both were to be undone after the route. The script is kept unapplied in ``runs/eco_06.patch`` (``eco12/route_held.tcl``). It ran in a scratch folder on four threads beside the release run of commit cd54222, so its times are not compared.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - trial
     - held
     - outcome
   * - eco_06a
     - every such net, 27,156 with about 1.6 million shapes
     - stopped at once: 11 pins of 8 new cells had no way in (DRT-0073), since the held wires pass over the swept sites where the cells stand
   * - eco_06b
     - the same, less the 4,075 nets with wire within 2 um of a new cell
     - 7,201, 651 and 233 violations after the first three iterations (the last report: 148 spacing to the held shapes, 59 shorts, 22 metal spacing, 4 same-net), then more than 20 minutes in the router's rule check after its 24th pass with no new count; stopped

Holding the neighbours does stop the moves, but the new wires must then find their way around the old ones through the band, and with this many obstructions the router's checks slow down. Fewer held nets (those whose wire meets a touched net's own box, not the region of all of them), or the touched nets routed in a scratch design of the held nets' region alone, were not tried. ``eco_05`` stays the layout of release 1.2, and its goal on rerouted nets stays pending.
