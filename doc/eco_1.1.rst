Release 1.1 ECO: saturation flags
=================================

Release 1.1 adds the ``SAT_FLAGS`` register of the interface specification (Saturation flags, under Arithmetic) to the signed-off release 1.0 layout, ``route_15``. It is done as a functional ECO on that routed database, so that the placement, clock tree and wiring that were signed off stay as they are apart from the change. The release 1.0 RTL, testbench and flow scripts are not touched, and ``make`` still rebuilds ``route_15`` exactly.

Logic change
------------

Each lane gets two event flops. ``acc_saturated`` is loaded in the accumulate stage (cycle ``t+4`` of a word issued at ``t``) with the lane's accumulate enable and the overflow condition of the 40-bit sum, the same condition that selects the clamped value for the accumulator. ``clamped`` is loaded with the result register in the write-back stage (``t+5``) from the clamp decision that the result register already uses. The datapath qualifies ``clamped`` with ``res_valid``, so that only a word with ``wb`` sets a flag. Both event flops are reset.

The register block holds the 16 sticky bits (``LANES`` of each kind). Their next state is

::

    flags_next = (flags & ~clear) | events

where ``clear`` is all ones under reset or a START that the sequencer takes, and the written data for a write to 0x0A0.

The flags and the new revision reach the host behind the response register ``rsp_rdata``, not through the read multiplexer in front of it. At a register read, 16 response flops take the flags if the offset is 0x0A0 and 0 otherwise, and one flop notes a read of ``ID``. The response is then ``rsp_rdata`` with those 16 bits ORed in and, after an ``ID`` read, 0x02 in place of the revision byte. ``rsp_rdata`` reads 0 at 0x0A0 and the old revision, 0x01, at ``ID``, as in release 1.0, so its read multiplexer of about a thousand cells is left as it was. The first version of the patch added the new offset to that multiplexer. Synthesis then built all of it anew, and the cone transfer had to copy 398 gates into the densest part of the row channel, where the route could not be closed (``runs/eco_01.rst``).

The change adds 49 flops for 8 lanes: 16 event flops in the lanes, 16 flags and 17 response flops in the register block. The cone transfer copies 202 gates.

ECO flow
--------

Every stage reads the database of the one before and saves its own, so a stage can be rerun alone.

1. Patch. ``make`` copies the RTL, model, case generator and testbench into ``build/eco/src`` and applies the patches in ``eco/``.
2. Synthesis of the patched RTL with the release 1.0 synthesis script and settings, unchanged.
3. Cone transfer. The patched netlist is compared with the routed netlist register by register (names match). A register is new, or changed when its next state, simulated with random values on every register output and input port, differs from the routed design's. The fan-in cone of each new or changed register input is copied from the patched netlist into the routed database, walking back from the register until it reaches a register output, an input port, or a net whose simulated value equals that of a net in the routed design, which is then reused. Gates of the routed design that the change leaves without a load are removed (swept).
4. Placement. Every existing cell is locked and the fill is taken out. A new flop starts at the centre of the start cells that its own new gates tie it to, and a new gate at the centre of the cells it connects to. Every new cell then moves, for 40 rounds, to the mean of the centres of its nets' other pins with the start cells fixed (a star model of the wire length), and a new gate takes the site of a swept gate within 15 um of where it ends. The columns along the SRAMs' pin edges are kept clear, and the cells are legalized with the flow's padding. Fill that no new cell covers goes back under its own name. No existing cell moves.
5. Scan and clock. The new flops become scan flops. Each goes into the chain of its nearest scan flop, right after that flop, on a chain that stays within one flop of the others, and is clocked from the nearest leaf buffer of an ungated ``core_clk`` net.
6. Routing. Only the nets whose pins changed lose their wiring and are routed again, incrementally in global routing and then in detailed routing. The router mends what markers that leaves in place, and routes their nets again in up to three rounds. Routing the whole design again along its stored global routes, with the clock tree's own nets kept, remains a setting (``whole_route_after_markers``), used in ``eco_02`` and off since.
7. Repair. The fill is taken out again, and setup, hold and electrical repair runs with the existing cells held, so that only buffers are added and only new cells change size. Fill that no repair cell covers goes back under its own name.
8. Fill, parasitics and GDS.

The ECO's sign-off configuration ``signoff/rawang_dsp_eco.toml`` includes the same locked limits. Its ``[frozen]`` table starts from ``route_15``'s final database and keeps the ports, pins, pin order, outline, clock tree (the new flops excepted, with the reason) and placement (the swept gates and the replaced filler cells excepted), and M8 and M9. Its goals bound the frozen figures: no cell moved, and cells added and nets rerouted within the bounds derived from the patch's synthesized size in the run record.

Hazards we expect
-----------------

- The accumulator overflow condition ends the accumulator adder, one of the paths that limit setup (about 70 ps in hand at SS). The new flop sits as near the lane's accumulator flops as free sites allow and adds one AND gate, since the condition itself is reused.
- The sticky bits sit in the register block, far from the lanes, so the event flops drive a long net with a whole cycle for it.
- New scan hops and short paths from the event flops can miss hold at FF, which the repair stage mends with buffers.
- The router may move wires of untouched neighbours, which counts under nets rerouted.

What the runs gave
------------------

Runs ``eco_02`` and ``eco_03`` (``runs/eco_02.rst``, ``runs/eco_03.rst``) bore out three of the hazards and met two that the plan had not foreseen.

- With the first placement rule the route of the touched nets alone did not close. Its markers lay where slice 0's supply straps cross the logic band between its SRAM rows, because the register block's new gates sat on both sides of the straps. ``eco_02`` then routed the whole design again, which passed every check but moved 34,117 nets. ``eco_03`` places every new cell by a star model of its wire length, the route of the touched nets leaves one marker, and the clear stage mends it.
- The repair stage could not place a buffer until the fill was taken out. In ``eco_03`` it then mended 87 slew and load faults and a setup miss of 25 ps with 18 cells. The miss lay on the new ``clamped`` flop of lane 2, not on the accumulator adder, and the new event flops now hold the worst setup paths.
- The router moves sound wires of untouched nets to make way for new ones, so even the route of the touched nets changes several times as many nets as it was given, and the goal on rerouted nets, set before the route at twice the touched count, fails (``signoff/pending``). The moves gather in the logic band beside the SRAM pin edges of slices 0 and 1, and the trials of ``runs/eco_04.rst`` (held or first-routed neighbours, kept wires, scan hops by wire cost, old wires given back, new cells kept out of the band) found no route within the bound.
- Hold at FF is +5.0 ps in sign-off, 2.9 ps less than release 1.0's. The two worst hold paths are new scan hops into the response flops between two leaf nets, which the repair had left at +6.5 ps in its own timer without a hold buffer.
- With the whole route, ``core_clk`` insertion at the registers rose by about 10 ps although no cell or wire of the tree changed; with the route of the touched nets it rose by about 2 ps.
