place_01: scan stitching on the first RTL
=========================================

The first run on the RTL went through synthesis, the floorplan, the scan swap and global
placement, then stopped in stitching::

    Error: scan_stitch.tcl, 64 scan: no second stage for u_host_bridge.u_acknowledge_sync.stage_1$_DFF_P_

The stitch script keeps each synchronizer's first stage next to its second stage, so that
no chain ends on a first stage and the first stage feeds nothing but the next flop. It
found the partner by replacing ``stage_1`` with ``stage_2`` in the name. That holds in
``reset_sync``, but ``bit_sync`` names its later stages ``later_stages[2]`` and up, so
the three ``bit_sync`` instances had no partner by name.

We now find the second stage by connectivity: the single flop whose D pin is reached
from the first stage's QN through at most two gates (the reset gate and an inverter).
The next run stitched all 16 chains.

======================  ==========  ==========
                        place_01    place_02
======================  ==========  ==========
stage reached           stitch      place
chains stitched         0           16
core_clk chain length               587 to 588
hclk chain length                   337
======================  ==========  ==========
