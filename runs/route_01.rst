route_01: first pass to a routed database with the hand-built clock tree
=======================================================================

The flow ran from the place_04 placement through the new stages: the hand-built upper tree
and the leaf trees (``cts``), repair behind the tree (``repair``), global and detailed
routing, fill and extraction. Timing is at SS and FF with 5% OCV and 10% on the SRAMs,
on extracted parasitics. Insertion and skew are late arrivals of the rising edge at SS,
SRAM clock pins included, as the project's clock check counts them.

The upper tree is built by the script: a root buffer at the pin, one trunk buffer where the
trunk turns east at the band, the hub at the band's midpoint, then quarters, eighths and
the eight taps, all SLVT and placed where the plan puts them. Each sink went to the tap
above it. The tree builder then made one tree per tap (``-clk_nets``), the gated nets first,
and the SRAM clock pins were hung on the nearest leaf net.

Timing and routing were close, the clock was not::

    setup_wns_ps_slow 35.0
    hold_wns_ps_fast -14.9
    hold_tns_ps_fast -242.3
    registers: 8909 pins, insertion 272.0 to 367.2 ps, mean 322.1, skew 95.2

What we found:

- The taps carried 663, 760, 820, 1,033, 81, 10, 0 and 80 sinks. The logic sat in the west
  half of the band, so the west taps grew deeper trees than the east ones.
- A gate's registers came one gate and one buffer later than the free registers of the same
  tap. Built in one call, the gated trees were not balanced against the rest; built first,
  the taps' trees still matched them only by levels.
- SRAMs far from every leaf (slice 3, the upper control-store macro) hung on 45 um of wire
  and reached 130 ps of slew.
- Hold at FF failed on the estimate of the global route and after extraction. Repair at the
  placement's estimate does not see the clock wires on their own layers.

What followed, each judged at placement or global route first:

- Row logic per slice (place_05), so that the band fills evenly. Placed timing stayed met.
- Sinks shared out by weight along x (a gate weighs as its registers), at most one tap away
  from the tap above them (route_05).
- A far SRAM gets a buffer of its own at its pin, fed from its tap.
- The leaf trees are evened out by cell sizes in a fresh session before repair. In the
  session that built them, the sizing changed nothing.
- Hold repair again on the global route, and a routed ECO stage (``eco``) that repairs setup,
  hold and limits on extracted wires and reroutes the nets of any short.

One router marker stayed in every run. It is a spacing of 24 nm on M4 between the wire on
``rd_out[0]`` of the lower control-store macro and the obstruction of the upper one, which
abuts it. The pin can only be entered next to the neighbour, so the cure is a gap between
the two macros in the floorplan.

================================  ==========  ==========  ==========  ==========
Figure                            route_01    route_02    route_03    route_04
================================  ==========  ==========  ==========  ==========
upper tree cells                  x16f/x12f   x24/x16f    x24/x16f    x24/x16f
slice regions                     no          no          4 um        12 um
setup WNS SS (ps)                 +35.0       +23.5       +21.8       +17.9
hold WNS FF (ps)                  -14.9       -10.3       +7.9        +6.4
insertion, latest (ps)            367.2       375.3       341.7 (1)   386.2
skew (ps)                         95.2        85.1        60.4 (1)    102.7
router markers                    1           1           2           1
cells                             44,388      46,611      46,836      47,491
cell area (um2)                   7,300.0     7,496.6     7,497.4     7,572.6
================================  ==========  ==========  ==========  ==========

(1) On the global route's estimate. In route_03 the ECO left a short on M6 at the mouth of
slice 2's spine, and extraction stopped on it (RCX-0577), so no extracted figures exist.
The short loop of the ECO stage came from this run.

The larger upper buffers of route_02 were slower in every stage (hub 59 ps against 54), and
were dropped again in route_06. A wider slice region (route_04) made the global route's
setup worse (-167 ps against -34) and the clock no better, so the reach stayed at 4 um.
