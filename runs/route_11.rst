route_11: a gap in the control store and the clock nets routed first
====================================================================

Two misses were left on route_09 (and route_10, its rebuild from the committed flow): one router marker and the project's clock-layer rule.

The marker is a 24 nm M4 spacing fault at (17.79, 183.70) um. The lower control-store macro has ``rd_out[0]`` one M4 track below its top edge, and the upper macro abutted it, so the only way into the pin ran within spacing of the upper macro's M4 obstruction. The floorplan now keeps the two halves two M4 pitches apart (0.096 um), which leaves the lower macro in the north row and in the west column.

The rule script found 458 pieces of 373 upper ``core_clk`` nets on M2 to M4::

    FAIL ... clock 458 exceptions

Two causes showed in the guides. The layer-range hook passed the nets to the router as separate words, so only one net got the M5 to M7 range. With that mended, the global router still treated the range as a preference, and 50 nets kept 195 guide pieces on M2 to M4, 157 of them inside the reserved M6 bands, where M6 is closed and horizontal runs fell to M4 or M2. The global route now routes the rule's nets alone first, with the signal layers narrowed to M5 to M7, and then routes the other nets around them incrementally. The detailed route reads the stored guides instead of routing globally again, because a second global route ignores the list of nets and put every net on the clock layers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - route_10
     - route_11
   * - router markers
     - 1
     - 0
   * - clock-rule exceptions (``make check-rules-routed``)
     - 458 on 373 nets
     - 0 on 392 nets
   * - padding and band exceptions
     - 0 and 0
     - 0 and 0
   * - setup WNS at SS (ps)
     - +28.4
     - +28.8
   * - hold WNS at FF (ps)
     - +8.8
     - +5.4
   * - insertion, latest sink, SS (ps)
     - 348.2
     - 327.8
   * - skew (ps)
     - 68.5
     - 59.0
   * - cells
     - 48,490
     - 47,843
   * - detailed route (s)
     - about 132
     - 1,063

Timing is from the flow's own extraction. The detailed route took eight times as long, since the double-width clock wires now crowd M6, and global-route congestion rose a little (9.9% of the die above 100%, from 8.6%). Hold at FF is now 0.4 ps above the 5 ps hold margin of the flow.

A partial sign-off on route_11 (``--only slack,clocks,electrical``) passed all three checks::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

with setup slack +40.0 ps, hold slack +6.6 ps, a mean clock latency of 294.6 ps, clock skew 36.0 ps, port skew 15.4 ps and clock slew 51.1 ps as the sign-off counts them.

Not run on route_11: the whole sign-off, and so its DRC, LVS, routing, IR and gate-level checks. The whole run ``signoff_02`` judged route_10, the layout of the flow before this change.
