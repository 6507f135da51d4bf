Release 1.2 ECO: register window decode
=======================================

Release 1.2 makes every offset of the register window that the register table does not list read as 0 and ignore writes with OKAY, as the interface specification (Registers, Register window decode) states, and raises the revision byte of ``ID`` to 0x03. It is done as a functional ECO on the routed release 1.1 database (``eco_03``), so that the placement, clock tree and wiring that chip integration received stay as they are apart from the change. The release 1.0 and 1.1 sources, patches, testbench, ECO stages and sign-off configurations are not touched, and ``make`` still rebuilds both layouts as the same files.

The fault
---------

The register block decodes a register by the word index ``haddr[7:2]``. Its read multiplexer and the write strobes of the address generators, the scalar registers and ``SAT_FLAGS`` also require ``haddr[11:8]`` = 0, but the common write strobe ``register_write`` does not, and neither does the test that makes a write a config write. A write at ``0x100k + r`` (``k`` from 1 to 15) therefore reaches ``START_PC``, the ring registers, ``CTRL`` (START, HALT, STEP, RESUME) and ``PERF_CLEAR`` at ``r``. Because the config test sees an unlisted offset, a config register at an aliased offset is written even while the sequencer runs, and the response is OKAY. The data registers behind the generator and scalar-register pulses (``agu_host_value``, ``sreg_host_index``, ``sreg_host_wdata``) also load at any write, but they act only with a pulse, which the guarded strobes still block. Reads at 0x100 to 0xFFF already return 0 in releases 1.0 and 1.1, since the read multiplexer, the flag response and the revision response are all guarded.

Logic change
------------

One term: the common write strobe becomes

::

    register_write = req_valid && in_registers && req_addr[11:8] == 0 && req_write && !(config_write && running)

so that every write effect at an offset from 0x100 to 0xFFF is gone, while the response (OKAY, read data 0) is as before. The second edit is the revision constant of the ``ID`` response, 0x03 in place of 0x02, which changes one bit of the response (bit 8 becomes ``id_response | rsp_rdata[8]``) in a cone of its own into the host bridge's ``response_rdata[8]``. No flop is added or removed.

ECO flow
--------

The 1.2 stages are those of release 1.1 (``doc/eco_1.1.rst``), run from ``eco_03``'s final database into a folder of their own, ``build/eco12``, with their own patch set in ``eco12/`` applied on top of the 1.1 patched copy:

1. Patch: the 1.1 patched copy of the RTL, model, case generator and testbench, with the 1.2 patches applied on top.
2. Synthesis of the patched RTL with the release script and settings, unchanged.
3. Cone transfer and sweep, as in release 1.1, with one addition. A synthesized netlist of the new RTL restructures the logic behind ``register_write``: the plain transfer of every changed register's fan-in cone copies about 420 gates onto 320 register inputs, about as many as the first 1.1 patch whose route could not be closed (``runs/eco_01.rst``). The transfer therefore first looks for rectification points: nets of the routed design which, replaced by a net of the patched netlist, give every register, macro input and output port of the routed design the patched design's next state in simulation. A point found that way gets a copy of the patched net's cone, which stops at nets that match the routed design, and its loads move to the copy; the routed gate that drove it is swept if nothing else loads it. Cones that no point explains are copied as before. The search stops the flow if its edit copies more than 100 cells, since an edit that large means that it found no points and the plan must be looked at again.
4. Equivalence: the netlist stage's database, written as Verilog, is proven equal to the patched synthesized netlist register by register, with scan held off, before any cell is placed. Random patterns can miss a rare input on which a point is wrong, so a difference found here is kept as a counterexample in ``eco12/counterexamples``, whose leaves are held in a block of extra patterns at the next search, and the search runs again.
5. Placement of the new cells with every existing cell locked, as in 1.1.
6. Scan and clock: not needed, as no flop is added. Should a flop be added, its scan hop stays within its own leaf net where a chain allows (the hop choice of ``runs/eco_04.patch``), in the 1.2 stages only.
7. Route of the nets whose pins changed, then the clear stage, repair with the existing cells held, fill, parasitics and GDS, as in 1.1.

Sign-off
--------

``signoff/rawang_dsp_eco12.toml`` includes the same locked limits. Its ``[frozen]`` table starts from ``eco_03``'s final database and keeps the ports, pins, pin order, outline, clock tree and placement (each exception listed with its reason) and M8 and M9. Its goals: no cell moved or resized, and cells added, cells removed and nets rerouted within bounds that are derived before the route. Cells added are the cells that the search copies plus an allowance for repair cells, and cells removed are the gates that the sweep takes out. Nets rerouted are summed from their sources against ``eco_03``'s DEF: the new nets and those of the repair cells, the emptied nets, the existing nets whose pins the edit changed, the nets that lose a pin to the sweep, the untouched nets that the route moves, and those that the clear and repair stages move. For the moves we take the worst 1.1 trial that placed cells in the band beside the SRAM pin edges (``eco_04h``: 3,150 changed nets of release 1.0 after its route stage, 281 of them with changed pins, for 532 nets routed, so 5.39 moved for each net routed), and the 142 nets that the clear and repair stages of ``eco_03`` moved. The derivation is written into the run record before the route runs, and a bound is never raised after a run.

Every block target of release 1.1 applies again: sign-off in both modes at every corner, scan shift through every chain, four-state reset of the patched RTL, the three manufacturability rules with zero exceptions, ``core_clk`` insertion and skew, floorplan and SLVT share, and the throughput run. Worst hold at FF must not fall below release 1.1's +5.0 ps.

Hazards we expect
-----------------

- Synthesis may have merged ``register_write`` into several decode gates, so that no single routed net carries it. The search then needs several points, one for each merged copy, or falls back to copying cones.
- The strobe reaches about 320 register inputs through its decode gates. A point high in that tree moves few loads; one low in it moves many, each a rerouted net.
- The new gate adds one level to the write-enable path of the config registers. That path starts at the host bridge's request flops and has most of a ``core_clk`` cycle to spare.
- The router moves wires of untouched nets to make way for new ones (``runs/eco_04.rst``), which counts under nets rerouted; the register block lies in the logic band near the host bridge.

What the runs gave
------------------

Runs ``eco_05`` to ``eco_08`` (``runs/eco_05.rst`` to ``runs/eco_08.rst``) bore out the first two hazards and met one that the plan had not foreseen.

- Synthesis had spread ``register_write`` over several decode gates, and the counters' next-state gates take the clear in each bit, so the search needed 44 points. Its edit copies 53 cells in place of the 418 of a plain cone copy, and moves 110 loads.
- The equivalence stage proved the first edit wrong. It had reused a release 1.1 net that matched a patched net on every random pattern but not on a write at ``PERF_CLEAR`` while the sequencer runs. With that counterexample among the patterns, the next edit is equivalent.
- The search broke ties in the order of Python sets, which changes from run to run, so the release run made another edit of the same size. It now sorts its candidates.
- The new gate level on the write enables costs little: the worst setup paths are still the lanes' event flops, and the new counter clear gates come next at +18 ps in the flow's timer. No flop was added, so scan, the clock tree and the hold paths of release 1.1 are as they were.
- The route of the 135 touched nets moves 7 to 8 untouched neighbours for each net that it routes, more than any 1.1 trial, and the clear stage moves 250 to 300 more while it mends 3 markers. Nets rerouted came out at 1,472 to 1,665 in three draws of the edit, against the bound of 1,124, so that goal is pending. Holding the neighbours as obstructions stopped the moves but left pins without access or the router stalled. In ``eco_08`` the route stage holds them as special wiring in a scratch design read from the placed DEF, frees only the nets that would shut in a pin of a new cell, the nets with a stub of a swept load and, after a route with markers, the held nets beside them, and splices the routed nets' wiring into the placed database, checked net by net. The same edit then reroutes 489 nets, 44% of the bound, and route and clear take 6 minutes in place of 39. ``eco_08`` is the layout of release 1.2, signed off in the release run of commit df2bd95 (``runs/release_1.2.rst``).
