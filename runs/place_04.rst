place_04: placement guided by the data flow
===========================================

The picture of place_03 showed the ``hclk`` logic in the band instead of the host column
and the stream-out registers short of the east edge. Global placement now puts the
registers of each unit into a box before it spreads the cells:

==============  ==============================================  =========================
Region          Members (found by query)                        Box (um)
==============  ==============================================  =========================
host            every sink behind ``hclk``, ``u_ahb_slave``     west column, south row
sequencer       sequencer, hazard, scalar registers, AGUs,      west end of the band,
                control store, bank arbiter                     upper half
stream_in       ``u_stream_in``                                 west end, lower half
stream_out      ``u_stream_out``                                east end, from 4 um short
                                                                of slice 3's east macro
slice_0 to 3    the slice's registers                           between the spine walls,
                                                                4 um either side
==============  ==============================================  =========================

Only registers keep their module's name after synthesis, so the boxes hold registers and
the unnamed logic follows them by wire length.

The first run kept the regions through legalization and failed timing::

    setup_wns_ps -16.8
    setup_tns_ps -621.3

The legalizer treats every region as a fence that keeps all other cells out, so the host
logic without a name and, later, the clock trunk buffers were pushed out of the host
column (a trunk buffer moved 44 um). The regions are now removed once global placement has
spread the cells. The slice regions came with the clock tree work (route_03), since the
H-tree's taps assume logic along the whole band.

================================  ==========  ==========  ==========
Figure                            place_03    place_04    place_05
================================  ==========  ==========  ==========
regions                           none        units       units, slices
setup WNS (ps), ideal clocks      +25.6       +13.1       +11.3
setup TNS (ps)                    0           0           0
cells                             39,725      40,545      42,833
================================  ==========  ==========  ==========

The WNS endpoints of place_04 and place_05 are ``scan_en`` paths into the sequencer (a
half-period budget at 1.111 ns, which only the flow's own constraints time). The worst
functional path is in a lane, at +8.0 ps.
