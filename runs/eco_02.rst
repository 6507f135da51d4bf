eco_02: the release 1.1 ECO with the flags behind the response register
=========================================================================

This run applies the second saturation-flag patch to the routed ``route_15`` database, stage by stage (``doc/eco_1.1.rst``), on eight threads (``make eco-gds CPUS=0-7 THREADS=8``, the route at commit 6479bca and the repair at the commit after it). Its layout went through the whole sign-off as ``signoff_08`` and failed the ECO's goal on rerouted nets; run ``eco_03`` (``runs/eco_03.rst``) replaced it. The release 1.0 stages were first rebuilt in the same empty build folder, and their ``final.def`` came out as route_15's (MD5 ``4e4be8aa3d23dc85e553c55d0614224a``), so the ECO starts from the signed-off layout. The trials of the first patch are in ``runs/eco_01.rst``.

Patch size and cone transfer
----------------------------

The second patch merges the flags and the new revision behind the response register ``rsp_rdata``, so the read multiplexer in front of it stays as it was. The changed registers are 49 new flops: 16 event flops in the lanes (``acc_saturated`` and ``clamped``), 16 flags (``acc_flags``, ``clamp_flags``), 16 response flops (``sat_response``) and ``id_response`` in the register block, and the 16 response bits ``rsp_data[15:0]`` that leave the register block through the existing output pins. ``scripts/eco_cones.py`` simulated both netlists with 131,072 shared random patterns.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure (``build/eco/cones/summary.json``, ``build/eco/logs/2_place.log``)
     - count
   * - flops added (SDFHx1 after the scan swap)
     - 49
   * - gates copied from the patched netlist
     - 202
   * - routed nets reused as cone inputs
     - 211
   * - gates of the routed design swept (left without a load)
     - 32
   * - cells in the changed cones of ``route_15`` (the most the sweep can take)
     - 63
   * - nets whose pins changed (``touched.txt``)
     - 534
   * - filler cells taken out under new cells
     - 1,308

Each lane's overflow condition is reused from the routed design, so no adder was copied. The gates that the transfer copies are the flags' next-state logic (about three gates a bit), the qualifying gates in the lanes, and the OR of the response bits.

Bounds of the frozen goals
--------------------------

The goals in ``signoff/rawang_dsp_eco.toml`` were set from these figures before the route:

- cells moved and cells resized: 0. No start cell may move or change size; the repair stage holds them.
- cells added: at most 350, from the 251 cells of the transfer (202 gates and 49 flops) and two repair buffers for each new flop (98), 349 in all.
- cells removed: at most 63, the cells of the changed cones in ``route_15``.
- nets rerouted: at most 1,100, twice the 534 nets whose pins change (1,068), to allow the router to move neighbours.

Scan and clock
--------------

Each new flop went into the chain of its nearest scan flop on a chain still below the longest allowed length. The 15 ``core_clk`` chains then all hold 596 flops. Because every chain must take three or four new flops, 17 of the 49 hops are longer than 60 um, and the longest, ``u_csr.sat_response[3]`` after ``u_host_bridge.response_rdata[3]`` on chain 2, is 167 um. Each new flop is clocked from the nearest leaf buffer of an ungated ``core_clk`` net; 45 of them lie within 12 um of it, and four event flops in the lanes are 28 to 35 um away.

Routing
-------

The incremental global route took the 534 touched nets, and the detailed router then routed them around the sound wires already there. That left 57 markers after about eight minutes, as the trials of ``runs/eco_01.rst`` had, nearly all at x = 77.1 to 77.7 um between y = 114 and 138 um. There the M5 and M7 straps of the supply (x = 77.38 to 77.50 um on M5) cross the logic band between slice 0's SRAM rows with a via stack at every row, and the new wires between the register block's cells west and east of the straps must cross that column on M2, M4 and M6. The router's own marker mending, tried on the same database in a scratch folder, left 60 markers (57 by the check).

``eco/route.tcl`` therefore routed the whole design again in detail along the stored global routes, with the clock tree's own nets kept. That took 35 minutes and left 6 markers, all shorts in the same column. The clear stage (``eco/clear.tcl``, 22 minutes) found the router's mending in place unable to move them (6 left), routed the 11 nets of the 6 markers again, mended the one marker that left, routed its 2 nets again, and ended with none.

Routing the whole design again means that the wiring of nearly every signal net changed, though not its global route, so the ECO does not meet its own goal on rerouted nets (below).

Repair
------

The first repair run (commit 6479bca) left the database as it was. With the fill still in place, the detailed placement of its first round found no free site for four buffers (12 sites short), and the round was undone. The routed database began the repair at setup -123.3 ps, hold -7.2 ps and 107 pins over their slew or load limits (``tools/logs/eco_repair.txt``).

At -123 ps the worst path ran from ``g_lane[2].rs_select`` through the lane's clamp select (``_53404_``, reused) and five copied gates to the new ``g_lane[2].clamped`` flop. Two of the copied gates, a NAND2x1 and an OR3x1, drove 17 and 21 fF of wire with 200 to 280 ps of slew, because the copied gates were placed at the centres of the cells they connect to, which for this cone lie far apart. The 107 pins over their slew or load limit were mostly such nets and the long scan hops: ``u_stream_out.g_port[1].main_bits[28]/SI`` took 972 ps of slew from a new flop 160 um away.

The repair stage now takes the fill out before it repairs, and puts back under its own name each filler cell that no new or repair cell covers. In the second run the first round reached setup -19.6 ps and hold +6.9 ps with no pin over its limits, and the second setup +22.8 ps::

    eco: repair added 45 cells
    eco: 937982 filler cells put back, 173 replaced by repair cells

Results
-------

Figures from the fill stage's reports of ``route_15`` (the release flow) and of this ECO (``reports/5_fill_*`` of the ECO folder), in the router's timer with both corners loaded; the sign-off figures are in ``runs/signoff_08.rst``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - route_15
     - eco_02
     - change
   * - cells (placed, fill and taps excluded)
     - 44,874
     - 45,138
     - +264
   * - cells added: transfer, flops, repair
     -
     - 202, 49, 45
     - 296
   * - cells removed (swept)
     -
     - 32
     -
   * - start cells moved or resized
     -
     - 0
     - start cells locked and held by ``dont_touch``
   * - nets whose pins changed
     -
     - 534
     -
   * - nets routed again in detail
     -
     - 48,513
     - the whole design, clock tree kept
   * - cell area (um2)
     - 7,384.2
     - 7,422.0
     - +0.5%
   * - setup at SS, worst (ps)
     - +51.1
     - +22.8
     - the flow's SDC, ``scan_en`` free
   * - hold at FF, worst (ps)
     - +6.1
     - +6.9
     -
   * - hold at SS (ps)
     - +22.4
     - +22.1
     -
   * - ``core_clk`` insertion at the registers, SS (ps)
     - 292.7 to 337.0, mean 317.4
     - 297.6 to 349.5, mean 327.2
     - +9.8 mean
   * - ``core_clk`` skew at the registers, SS (ps)
     - 44.3
     - 51.9
     -
   * - SRAM clock pins, SS (ps)
     - 264.9 to 297.2
     - 272.7 to 306.2
     -
   * - router markers
     - 0
     - 0
     -
   * - pins over slew or load limits
     - 0
     - 0
     -

The worst setup paths of the ECO are the ``scan_en`` input into the host bridge's data registers (+22.8 ps, 51.1 ps before), a port path that sign-off holds at 0 in ``func`` and times at 100 MHz in ``shift``. The worst hold paths at FF are the lanes' own ``ac_clear`` to ``ac_accumulate`` and ``product`` paths (+6.9 and +7.9 ps), as in route_15.

The clock tree's cells and wires were kept, yet the insertion at the registers rose by about 10 ps and the SRAM pins by about 8 ps. The cause was not traced to single nets. Run ``eco_03`` adds the same 49 flops to the same kind of leaf nets but routes only the touched nets, and its mean insertion rose by 1.8 ps, so most of the rise comes with the whole route: the signal wires that it laid beside the clock wires add coupling, which this extraction counts to ground. The latest register sink, 349.5 ps in the router's timer, is 0.5 ps under the 350 ps target, and ``make check-clock`` on the extracted database gave the same 349.5 ps (``runs/signoff_08.rst``).

Bounds against the result
-------------------------

The goals hold for cells moved (0), cells resized (0), cells added (296 of 350) and cells removed (32 of 63). Nets rerouted, 34,117 by the sign-off's count, is far over its bound of 1,100, because the whole design was routed again. Run ``eco_03`` therefore went back to the placement, the cause of the crossings in the strap column.

Weaknesses found
----------------

- The new flops fill every ``core_clk`` chain to 596 flops, and 17 of their scan hops are longer than 60 um (up to 167 um). They needed repair buffers for slew and cost routing tracks across the die. A rule that lets one chain reach 597 flops would shorten them.
- The copied gates are placed at the centres of the cells they connect to, so a cone whose inputs lie far apart is spread along its path. The repair covered that with buffers and sizes here.
