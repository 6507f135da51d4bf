Rawang-DSP implementation plan
==============================

Rawang-DSP is one of the four SIMD clusters of the baseband SoC. A sequencer fetches pre-decoded 128-bit control words from a 256-word control store. Each word can move one 512-bit row between the 64 KB scratchpad and one of four very wide registers (VWRs), and in the same cycle issue one SIMD operation on a 128-bit word taken from a VWR. Eight 16-bit lanes multiply and accumulate into 40-bit accumulators. Samples arrive and leave on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. What is visible at the ports is specified in ``interface.rst``. This document is the implementation side: units, pipeline, floorplan, clocking, power and test, with the main sizes derived.

The block is one flat level, ``rawang_dsp``, in ASAP7, targeted at 900 MHz at the slow corner (SS, 0.63 V, 100 C). At about 50,000 cells and 18 macros a flat block times and routes in minutes, and the two main risks, the row bus and the clock trunk, are both flat problems.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - name
     - kind
     - value
     - notes
   * - ``core_clk``
     - clock
     - 1.111 ns (900 MHz)
     - enters at the southwest corner, clocks everything but the host interface
   * - ``hclk``
     - clock
     - 3.333 ns (300 MHz)
     - AHB clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset
     - asynchronous at the pin
     - two-flop synchronizer (``reset_sync``); the raw pin also forces ``s_axis_tready`` and ``m_axis_tvalid`` low
   * - ``hresetn``
     - reset
     - released on an ``hclk`` edge
     - used directly as the synchronous reset of the ``hclk`` side, timed as an AHB input
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` = 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` = 1

No ASAP7 scan flop has an asynchronous reset, so every register that needs a reset is reset synchronously, and every clock-gate enable is ORed with its domain's reset so that the reset reaches gated registers. The only crossings are the host bridge (a four-phase handshake with two-flop synchronizers and a payload held stable while the request is up) and the core reset into the ``hclk`` side. Both are bounded by one ``core_clk`` period in the constraints.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``sequencer``
     - fetch (F0, F1), issue (IS), four hardware loops, jump, halt, step, split issue, ring stalls, row address and relative word addresses
   * - ``hazard``
     - per-VWR pending-write shift registers and the two interlock rules
   * - ``control_store``, ``cstore_ram``
     - two 256x64 macros, fetch port and host port
   * - ``scalar_rf``
     - 16 scalar registers of 16 bits
   * - ``agu``
     - four address generators with stride and modulo, the input-ring pop pointer and the output-ring push pointer
   * - ``bank_arbiter``
     - one row read and one row write per cycle in different banks; sequencer, input stream, output stream, host in that order
   * - ``row_slice`` x 4, ``spad_ram``
     - one word slice: four 256x128 macros (one per bank), bank multiplexer and row register, write-data bus, the slice's 128-bit word of each VWR, the A and B VWR multiplexers, and the stream staging words
   * - ``operand_select``
     - slice multiplexers into operand register A (previous and current word) and B, window offset and broadcast
   * - ``simd_datapath``, ``mac_lane`` x ``LANES``
     - I/Q pairing, two-stage multiply, two 40-bit accumulators per lane, write-back with rounding and saturation
   * - ``stream_in``, ``stream_out``
     - skid buffers at the ports, beat pipelines to and from the slices, ring pointers and counts
   * - ``ahb_slave``, ``host_bridge``, ``csr``
     - AHB-Lite protocol and 128-bit write staging on the ``hclk`` side, the crossing, the registers and counters
   * - ``clock_gate``, ``bit_sync``, ``reset_sync``
     - wrappers of the ICG cell and the synchronizers

The bank arbiter is a unit of its own, because the sequencer, both streams and the host share the banks and the arbitration has to be decided in one place in the cycle in which the macros are addressed.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - stage
     - cycle
     - row transfer
     - SIMD operation
   * - F0
     - t-2
     - next PC to the control-store address
     -
   * - F1
     - t-1
     - control-store read into the instruction register
     -
   * - IS
     - t
     - interlock and ring checks; row address formed and registered
     - operation fields registered
   * - RA / OP
     - t+1
     - arbitration; address and enables at the selected bank; a store drives the VWR onto the write bus and the macros capture it
     - VWR and slice multiplexers into the operand registers
   * - RD / M1
     - t+2
     - macro read, bank multiplexer, row register
     - window, broadcast, I/Q pairing, partial products
   * - RW / M2
     - t+3
     - row register into the VWR
     - product
   * - AC
     - t+4
     -
     - 40-bit saturating accumulate
   * - RS
     - t+5
     -
     - shift, round and saturate into the result register
   * - WV
     - t+6
     -
     - result word written into the destination VWR

A row load issued at cycle t is in the VWR at the end of t+3 and is readable by a word issued at t+3, which is within the five cycles that the requirements allow. The fifth cycle is held in reserve for a row-bus register, should placement call for one. A write-back is readable by a word issued at t+6. Nothing after IS ever stalls. A stall holds IS, F1 and F0, and the fetch is replayed so that the macro's unregistered output is never relied on across a stall.

The interlock rules reduce to pending-write bits per VWR: loads pending for two cycles and write-backs for five. A read waits while any write to its VWR is pending, and a load waits while a write-back to its VWR is pending in slot t+3 or later. A word that reads one VWR twice in slot t+1 issues over two or three cycles. The plan puts the store in the first cycle and the load with the last one, so that the word's operands always see the VWR as it was before its own row load without a special case in the interlocks.

Throughput
~~~~~~~~~~

The streaming real FIR maps one output word (eight outputs) onto 33 control words: one word that loads operand A, then 32 taps, each a MUL or MAC with operand A as a window over two sample words and operand B broadcasting one coefficient. The sample and coefficient VWRs are read once in eight taps, which leaves their slots free for row loads, and the row pop and push ride on words that also carry an operation. That gives 32/33 = 0.97 SIMD operations per cycle against the required 0.9.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - group
     - macro
     - count
     - organization
   * - control store
     - ``fakeram_256x64``
     - 2
     - 256 words of 128 bits, 64 bits in each macro
   * - scratchpad
     - ``fakeram_256x128``
     - 16
     - 4 banks of 4 macros, 1,024 rows of 512 bits

Row ``r`` lives in bank ``r[1:0]`` at macro address ``r[9:2]``. Macro ``w`` of a bank holds row bits ``[128w+127:128w]``, and the four macros that share ``w`` form word slice ``w``. The fakeram views have one typical Liberty corner, so timing through them carries a 10% derate and every figure through them is an estimate. They need 50 ps of hold on every input at every corner.

Floorplan
---------

Outline
~~~~~~~

The requirements fix the outline at a width to height of 1.25 and a starting utilization of 48%, counted as macros plus standard cells over the core area. The macros take 16 x 16.72 x 84 um plus 2 x 16.72 x 42 um = 23,876 um2. With the planned 8,000 um2 of cells after scan, the core is (23,876 + 8,000) / 0.48 = 66,400 um2, which at 1.25:1 is 288 by 230 um. The outline is recomputed from the measured cell area of the first full synthesis and fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bae7831, the last commit that changed ``rtl/``. The outline that 48% gives from the measured cell area is a core of 280.80 by 224.64 um (63,079 um2), measured at the floorplan of run ``place_03``, where the macros (23,876 um2) and the cells at their scan-twin size (6,438 um2) fill 47.97% of the core. The core is 1.250 times as wide as it is high.

The die is the outline that the SoC places, so it must have the same ratio. It is 283.50 by 226.80 um (64,297.8 um2), exactly 1.25:1, with margins of 1.35 um on the east and west sides and 1.08 um on the north and south sides. Both margins are whole sites (25 of 0.054 um) and rows (4 of 0.27 um), so the core and its rows keep their positions on the grid relative to the core origin at (1.35, 1.08) um. Until run ``route_14`` the die had equal margins of 1.08 um and measured 282.96 by 226.80 um, a ratio of 1.2476. The floorplan check holds the die and the core to 1.25 within 0.0002, the core to its frozen size, and the utilization at the floorplan to 48% within half a point. From freeze on the flow keeps this outline, and a later RTL change needs a reason from a report, a review or a failing test.

One such change has been made since. Commit 6d14279 gates ``s_axis_tready`` and ``m_axis_tvalid`` with the synchronized core reset instead of the raw pin (design review R20). It touches ``stream_in``, ``stream_out`` and the top level only, removes a few gates, and keeps the outline.

Arrangement
~~~~~~~~~~~

::

   north | CS |ch| B0.w0 |sp| B1.w0 | B0.w1 |sp| B1.w1 | B0.w2 |sp| B1.w2 | B0.w3 |sp| B1.w3 |
         |------------------------------- middle band, about 60 um ------------------------------|
   west  | stream in, sequencer | row 0 | lanes | row 1 | lanes | row 2 | lanes | row 3 | stream out | east
         |----------------------------------------------------------------------------------------|
   south | host  | B2.w0 |sp| B3.w0 | B2.w1 |sp| B3.w1 | B2.w2 |sp| B3.w2 | B2.w3 |sp| B3.w3 |

Two macro rows of 84 um leave a middle band of about 60 um. A west column of about 26 um holds the control store (the two 256x64 macros stacked, 84 um together) in the north row and the host interface in the south row. The four word slices share the remaining width, about 65 um each. A slice's bank 0 and bank 1 macros sit in the north row and its bank 2 and bank 3 macros in the south row, with their data pins facing a vertical spine between them. The fakeram pins all lie on the macro's left edge, with the address, enable and clock pins at its upper end, so the left macro of each pair is mirrored in x, and the north row is mirrored in y so that the address, enable and clock pins of all 16 macros face the band.

Each slice's row logic (read path, write bus, VWR sections, A and B multiplexers) sits in the band between the mouths of its north and south spines. A row-bus wire then runs at most about 150 um, from the far end of a macro's pin column to the band, and the 512-bit row bus becomes four 128-bit buses that never leave their slices. What crosses slices is the row address, up to 256 operand bits from each slice into the datapath, the 128-bit result word, and the stream beats. The datapath lanes fill the band between the slices' row logic, the sequencer and its neighbours take the west end below the control store, and stream-out takes the east end. Ports sit on the edge of their interface: stream-in on the west, stream-out on the east, AHB, ``hclk``, reset and scan on the south beside the host column, and ``core_clk`` at the southwest corner.

Clock plan
----------

``core_clk`` enters at the southwest corner, and every core sink lies in the band or at its edges. The upper tree is built by hand: a root buffer at the pin drives a trunk north through the host column and east along the band to its midpoint, and from there a one-dimensional H-tree (midpoint, quarters, eighths) feeds eight taps, each serving about 36 um of band. Every tap is then the same wire length from the root, the stream port registers included. Leaf trees are built per tap with a bounded skew. Clock gates are the leaf drivers, and each drives at most 32 flops directly. Each SRAM clock pin gets a buffer of its own at the pin, fed from the tap above it, so the SRAMs are clocked about 40 ps ahead of the registers around them. The SRAM inputs need 50 ps of hold, and the early clock meets it without hold buffers on the register to SRAM paths, while the read paths, which start with the SRAM's 218 ps clock-to-output, gain the same time. This useful skew is why the SRAM pins are held only to the 80 ps skew limit, while the 60 ps target applies to the registers.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - wire (um)
     - budget at SS (ps)
   * - pin and root buffer
     -
     - 25
   * - trunk, southwest corner to the band's midpoint
     - 245
     - 85
   * - H-tree, midpoint to each tap
     - 125
     - 60
   * - tap to leaf driver
     - 40
     - 35
   * - leaf clock gate or buffer, and local wire
     - 20
     - 75
   * - total
     - about 430
     - 280

The budget keeps 70 ps of the 350 ps insertion limit and 20 ps of the 80 ps skew limit (a 60 ps target) in reserve. The upper nets use double width and spacing and SLVT buffers, and stay on M5 to M7 outside the reserved bands. ``hclk`` drives about 350 flops in the host column and needs no trunk.

Power plan
----------

M1 and M2 carry the row rails, M5 vertical straps cross the rails and the macros' M4 supply pins, M6 and M7 carry strap segments and via stacks between the reserved bands, and M8 and M9 carry the mesh that the SoC feeds. The static drop limit is 3% per rail. The block is flat, so it has the whole 3% from its M9 feed points down to the rails, and the SoC's own grid above those points is the SoC's budget.

The drop is computed with 3 mW per 256x128 macro and 1.5 mW per 256x64 macro, 51 mW for the 18, added to the workload's own power. With the logic estimated at about the same again, about 100 mW at 0.7 V is about 145 mA per rail. Spread over a mesh of M8 and M9 straps on a 20 um pitch across a 288 by 230 um core, the current per strap stays in the low milliamperes and the drop in the straps in the low millivolts, which leaves most of the 21 mV (3% of 0.7 V) for M5 to M1.

Manufacturability rules
-----------------------

The flow applies the three rules at build time, on top of the installed kit, without editing it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - how it is applied
   * - ``core_clk`` nets above the leaf buffers on M5 to M7
     - after the tree is built, every ``core_clk`` net that drives a buffer or a gate, from the port on, is found by query and given M5 to M7 and the non-default rule
   * - one empty site beside every instance with five or more signal pins
     - placement padding on those masters in every legalization, ECOs included
   * - a quarter of the M6 and M7 tracks in evenly spaced bands
     - routing blockages of 64 tracks in every 256 on both layers, on the track grid from the core origin, free of signal, clock and supply metal

A rule script of the project's own reads the routed database and reports every exception to the three rules. The LEF abstract leaves the reserved bands open on M6 and M7.

Test
----

Full scan runs in 16 chains: 15 on ``core_clk``, balanced, and one on ``hclk``. Flops are swapped for scan flops after the floorplan, and chains are stitched by location after the first global placement. Once the clock tree stands, each chain is regrouped by clock leaf net, keeping its flops and its ends. The SI pin needs about 27 ps of hold at FF, so a shift hop into a flop clocked a few ps later than its neighbour needs a hold buffer, and grouping the chain by leaf removes most such hops. No chain ends on a synchronizer's first stage, and a synchronizer's two stages stay together. Clock gates take ``scan_en`` on their test enable. The flow's own constraints leave ``scan_en`` free, so that hold repair sees the shift paths through gated registers, and the sign-off modes fix it by case analysis. Shift runs both clocks at 10 ns. Macros are outside the chains.

Sizing
------

The one sizing parameter is ``LANES``, planned at 8. It takes the values 8 and 4 only: a lane count between them leaves a lane without its I/Q partner or a word that does not divide the row, and an elaboration check rejects other values. ``LANES`` is set after the first synthesis and placement, on the synthesized count plus the flow's additions measured there, to come nearest the planned 50,000 cells. The decision and both counts are recorded in ``runs/``.

Speed grade: release 2.0 at 1 GHz
---------------------------------

Release 2.0 is release 1.2's function, cycle for cycle at every port, with ``core_clk`` at 1.000 ns at SS (0.63 V, 100 C) with 5% OCV. Every other target stands as above: ``hclk`` at 3.333 ns, scan shift at 10 ns, the uncertainties, the port budgets in ps, at most 350 ps of insertion and 80 ps of skew, the 283.50 x 226.80 um die, signals on M1 to M7, 3% static drop per rail, at most 25% SLVT instances, the three manufacturability rules and 0.9 SIMD operations per cycle. It drops into the 900 MHz grade's slot, so its outline, pins, pin order and LEF abstract are release 1.0's. ``ID`` keeps ``REVISION`` 0x03 (``interface.rst``, Revisions).

Constraints. ``constraints/grade_1000.sdc`` sets ``core_clk``'s functional period to 1000 ps and is read ahead of ``constraints/rawang_dsp.sdc``, whose functional period, crossing bound and reset bound follow it. Nothing else in the constraints changes, so the budgets of both grades are the same figures.

Sources. The 2.0 RTL is release 1.2's RTL with ``g1000/rtl.patch`` applied; the build writes it to ``build/g1000/src/rtl`` as plain source files, and the hand-off carries those files. Release 1.2's bench, model and cases run on it unchanged.

Trial
~~~~~

Run ``g1000_01`` (``runs/g1000_01.rst``) took release 1.2's RTL unchanged through synthesis, placement, the tree, repair and global route at 1.000 ns with release 1.0's flow settings. The worst setup path of each class at SS in the ``func`` mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - class
     - placed
     - repair
     - global route
     - what the path is
   * - product sum (``u_mac_lane.product``)
     - +8.0
     - -57.2
     - -57.0
     - 16 rows of the Booth products and their negate bits, summed by synthesis as a 20-stage ripple (911 ps of cells)
   * - ``m_axis_tready`` to ``u_stream_out.read_req``
     - +18.1
     - -10.5
     - -24.5
     - 560 ps of port budget, then the held-word count and its compare (330 ps of cells)
   * - control-store read into the split plan
     - +15.7
     - +10.7
     - -15.3
     - the macro's 240 ps clock-to-output, the scalar register multiplexer, the relative word address and the plan's compares
   * - accumulator
     - +2.6
     - +26.6
     - +8.5
     - bank multiplexer, clear, 41-bit add and saturation
   * - row address (``u_sequencer.rt_row``)
     - +77.7
     - +56.1
     - +24.5
     - the 16-way scalar register multiplexer and a 10-bit ripple adder
   * - control-store address
     - +61.5
     - +80.4
     - +45.3
     - fetch address into the macro, which the early SRAM clock costs
   * - write-back, clock gate enables, ``s_axis_*`` inputs, crossings
     - +91.2 or more
     - +109.1 or more
     - +81.1 or more
     -

At global route the registers spread over 45.2 ps, and with the SRAM pins over 81.1 ps, since the SRAMs lead the register mean by 40 ps. That is over the 80 ps limit. The latest register is clocked at 339.9 ps, inside 350 ps.

Changes
~~~~~~~

Each change is made where its path is caused, keeps release 1.2's registers, their names and their next-state functions, and is proved equivalent to release 1.2's RTL with registers paired by name (``make g1000-equiv``).

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - id
     - unit
     - change and path
   * - S1
     - ``mac_lane``
     - The product sum is built as a carry-save tree of full adders over the Booth rows, with each negate bit placed in the empty low columns of the next row, and ends in a parallel-prefix adder. It takes the 20-stage ripple off the product path.
   * - S2
     - ``mac_lane``
     - The accumulator's 41-bit add becomes a parallel-prefix adder, with the bank multiplexer and the clear ahead of it as before.
   * - S3
     - ``sequencer``
     - The row address sum ``sreg + row`` becomes a 10-bit parallel-prefix adder behind the scalar register multiplexer.
   * - S4
     - ``stream_out``
     - ``read_req``'s next value is computed for both values of ``m_axis_tready`` from everything else (state, the bank grant and the staging flag), and the port selects between the two ahead of the reset gate before the register. The port's path is then one multiplexer and that gate deep.
   * - S5
     - ``sequencer``
     - The split plan after the control-store read is computed for both values of ``forward_hit`` (the scalar register forwarded from the word at issue, or the register file's) and selected last, so that the forwarding compare runs beside the word address instead of ahead of it.
   * - S6
     - ``stream_out``
     - The output ring's ``out_base + pointer`` and ``out_base + pointer + 1`` into ``read_row`` become prefix adders, found as a ripple in the review of the first trial.

Each prefix adder is written out as generate and propagate logic (``prefix_adder``), since synthesis maps any ``+`` to a ripple of full adders, and in S3 the sum is a signal of its own with the source selection after it. In S1 the negate bit of the last row has no next row, so it enters the tree as a row of its own.

The stream ports and every register keep release 1.2's behaviour cycle for cycle. AHB responses and data are the same, with wait states set by the crossing, which is shorter in ``hclk`` cycles with the faster ``core_clk``. The scan chains are stitched again from the 2.0 netlist, so their contents and patterns are new.

The flow keeps release 1.0's floorplan, pins, macro places and clock plan. The pins are placed by the same constraints, and ``make g1000-check-pins`` compares the 2.0 floorplan's pins with release 1.0's as soon as both exist. The control-store macros keep their early clock, which the fetch address path pays for with its spare time, but the SRAM lead is trimmed so that the skew with the SRAM pins stays inside 80 ps. Repair may use SLVT cells up to the limit of 25%, and the hold margin at FF is kept, since more SLVT shortens the fast paths.

Power at 1 GHz rises with the clock: switching power by 11% for the same work per cycle, leakage unchanged. The static drop of release 1.2 is therefore expected to rise by about a tenth, well inside 3%, and is measured by the sign-off of the 2.0 layout.

Outcome
~~~~~~~

With S1 to S6 the product sum went from -57.0 ps at global route in the trial to +13.8 ps on the routed layout ``g1000_04``, and ``m_axis_tready`` from -24.5 ps to +69.6 ps (``runs/g1000_04.rst``). A rewrite of the register read as an AND-OR of one-hot selects, tried in ``g1000_02``, placed that path 140 ps later and was dropped, so the register read is release 1.2's. The grade's floorplan copies release 1.0's pins, because the pin placer put most pins elsewhere for the 2.0 netlist. The whole sign-off of ``g1000_04`` passes with +20.7 ps of setup and +6.7 ps of hold, 67.1 ps of skew with the SRAM pins and 117.2 mW (``runs/signoff_12.rst``).
