Design review of the plan
=========================

The plan was reviewed from the requirements and the plan alone, before design work, by working concrete cases through it. Every finding below is fixed in ``plan.rst`` or ``interface.rst``. The last column names the test or run that covers the finding. Every bench run named there passes in the sign-off bench on the RTL, and the runs under ``runs/`` are recorded there. Items marked "not yet run" are open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A 32-tap FIR tap for outputs y[8..15] needs samples from two words and one coefficient, so with plain A and B operands a tap takes two cycles or a quarter of the multiply-adds is wasted while the issue counter still reads 0.92.
     - Operand A is a two-word window with a lane offset, and B can broadcast one lane. The figure counts useful multiply-adds seen at the output.
     - bench run ``workload`` (``FIGURE simd_ops_per_cycle``, goal 0.9), bench run ``arith`` (every window offset and broadcast against the model)
   * - R2
     - serious
     - With a full ring of four rows, popping row q-1 lets stream-in overwrite it two cycles later while the next block still reads it by address.
     - Host-set history depth: a row is overwritten only once it is more than ``IN_HIST`` pops behind.
     - bench run ``workload`` at the smallest ring and history depth that the program allows, outputs against the model
   * - R3
     - moderate
     - A sequencer load of row 4 and a stream-out read of row 6 reach the one read path of each slice in the same cycle.
     - One row read and one row write per cycle, in different banks, sequencer first (``bank_arbiter``).
     - bench run ``banks``
   * - R4
     - moderate
     - A 32-bit host write rewrites a whole 128-bit macro word, since the macros have no write mask, and a read-modify-write races stream-in.
     - Four quarter writes fill a staging word on the ``hclk`` side, and the fourth commits the whole word in one request.
     - bench run ``host`` (staged and partial writes, read-back)
   * - R5
     - serious
     - A write in the first ``hclk`` cycle after ``hresetn`` rises is lost while a synchronized reset still holds the slave.
     - ``hresetn`` is used directly as a synchronous reset, timed as an AHB input.
     - bench run ``reset_ahb``
   * - R6
     - serious
     - A two-cycle reset synchronizer lets ``s_axis_tready`` stay high after ``core_rst_n`` falls, and at power-up the stream outputs hold random values.
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronized reset, so they close in the cycle in which the core enters reset, and the neighbours stay in reset at power-up until ``core_clk`` has made two edges. The first fix used the raw pin and was changed by R20.
     - bench runs ``reset_core`` and ``powerup``
   * - R7
     - serious
     - A four-cycle core reset during a host write lets the core perform the stale write after reset and complete the next read with old data.
     - The ``hclk`` side ends a request that has no acknowledge with ERROR at the edge after it sees the core reset, and raises no request while it sees it, so the response ends by the seventh ``hclk`` edge after the fall. After a core reset the core side takes no request until it has seen the ``hclk`` side's view of the reset, synchronized into ``core_clk``, and after that the request line low, so a request that was ended with ERROR is never taken after the reset. The interface specification (Resets) states which accesses answered ERROR may have taken effect before the reset.
     - bench run ``reset_pulse``; host unit runs ``reset_window`` (a register write, a ``CTRL`` START and a quarter-3 write with the address phase anywhere in the first ``hclk`` period after the fall, the reset at its minimum and longer), ``core_reset`` and ``read_reset``, at both ends of the clock range, which judge every access around the reset and the end of each ERROR response against the seventh edge
   * - R8
     - moderate
     - A unit whose clock gate is closed in reset keeps its power-up state, because every reset is synchronous.
     - Every clock-gate enable is ORed with its domain's reset.
     - four-state reset simulation of the RTL (``make check-reset``, in CI); gate-level runs of every bench run from random and all-ones starts (sign-off ``gatesim``, passed in ``signoff_01``)
   * - R9
     - moderate
     - A word that stores VWR 2 and reads A and B from two words of VWR 2 makes three accesses in one slot, and only two issue cycles were allowed.
     - Such a word issues over as many cycles as it has accesses, at most three.
     - bench run ``hazards`` (every conflict class, cycle counts from the model)
   * - R10
     - moderate
     - ``LANES`` = 7 leaves a lane without its I/Q partner, and 6 gives a word that does not divide the row.
     - ``LANES`` takes 8 or 4 only.
     - elaboration check in ``rawang_dsp``; synthesis at 4 recorded beside 8 in ``runs/lanes.rst``
   * - R11
     - moderate
     - With ``scan_en`` held at 1 in the flow, gated registers lose their clock in the timer, so shift hold into them is never repaired.
     - The flow's constraints leave ``scan_en`` free, and only the sign-off modes fix it.
     - scan shift simulation through every chain of the stitched netlist (``make check-scan``, in CI); sign-off timing in ``shift`` at the fast corner (hold +7.3 ps in ``signoff_01``)
   * - R12
     - minor
     - A core reset between the second and third quarter writes clears core-side staging, and the word is committed half reset.
     - Staging sits on the ``hclk`` side.
     - bench run ``reset_pulse``
   * - R13
     - serious
     - Taps on a band spine fed from its west end see 170 ps at stream-in and 300 ps at the far slice, 130 ps of skew.
     - Trunk to the band's midpoint, then a one-dimensional H-tree to eight taps of equal wire length.
     - the project's clock check at SS with macro pins (route_11: insertion 327.8 ps, skew 59.0 ps); sign-off ``clocks`` (passed in ``signoff_01``)
   * - R14
     - serious
     - Control-store macros in the middle of the band leave about 1,000 horizontal tracks for about 960 crossing wires.
     - Control store in the west column of the north row; every band cut keeps M1 to M4 open.
     - global route of every routed run, no overflow (runs ``route_01`` to ``route_11``)
   * - R15
     - moderate
     - The M5 to M7 rule also covers the levels below each tap, and a gate driving a 128-bit section breaks the 60 ps clock slew limit.
     - Every ``core_clk`` net driving a buffer or gate gets M5 to M7 after the tree is built, and a gate drives at most 32 flops.
     - rule script on the routed database (``make check-rules-routed``: no exception on route_11); sign-off clock slew (55 ps in ``signoff_01``)
   * - R16
     - moderate
     - The size estimate left out SRAM input hold, shift hold and the tree, and undercounted datapath flops.
     - Estimate corrected; ``LANES`` is set on the synthesized count plus the additions measured at the first placement.
     - first placement's cell count (run ``place_03``) and the ``LANES`` decision in ``runs/lanes.rst``
   * - R17
     - minor
     - 64,000 um2 is 49%, not 48%, and the macro rows left about 2 um for each gap.
     - Outline 66,400 um2 (288 by 230 um) from 8,000 um2 of cells.
     - floorplan check in CI (utilization and aspect at the floorplan)
   * - R18
     - minor
     - The VWR position was stated three ways, which changes row-bus lengths and clock branches.
     - Row logic sits in the band between the spine mouths, VWR bits in the macros' pin order.
     - placed timing of the load path at the first placement (run ``place_03``, all paths met with ideal clocks)

Second review
-------------

A second review of the plan, again from the plan and the requirements alone, found the five cases below after the first layouts. Each case was turned into a directed test, assertion or check and run on the design as it stood. One needed a design change (R20). The other four already held, and the specification now states the outcome in plain words where it was left to a formula or to the stage table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 27 27

   * - id
     - outcome
     - failing case
     - fix
     - covered by
   * - R19
     - already handled
     - A core reset clears the read data while the ``hclk`` side is about to capture it, so the host gets OKAY with zeros. In the other direction, ``hresetn`` clears the payload of a write that the core still accepts, which writes a torn word to a wrong row.
     - The bridge's request payload and response registers have no reset and are loaded only for a new request or response. The specification says so under Resets.
     - host unit bench, runs ``read_reset`` (reads at every core offset around the acknowledge: 196 OKAY, each with its own data, and 74 ERROR at 911 MHz) and ``write_reset`` (commits cut by ``hresetn`` at every offset, each write checked whole against the core's write log); each fails with a reset planted on those registers
   * - R20
     - fixed
     - The raw ``core_rst_n`` pin forced ``s_axis_tready`` and ``m_axis_tvalid`` low asynchronously to ``core_clk``, so a front end that is not in reset could take a beat in part or go metastable.
     - Both outputs are gated by the synchronized reset, so they change only on rising ``core_clk`` edges. The integration notes ask for the neighbours to stay in reset at power-up until ``core_clk`` has made two edges.
     - bench assertion that both outputs change only in a rising edge's time step, runs ``reset_core`` (pin falls 0.4 of a period after an edge, first with a beat waiting on ``m_axis_tready`` low, then while both streams move beats) and ``reset_pulse``; both fail on the previous RTL. At the first fall the sink also checks that the waiting beat stays valid through the second edge, which a design that lowers ``m_axis_tvalid`` on the first edge after the fall fails.
   * - R21
     - already handled
     - With a ring of four rows and a history depth of 1, popping rows 0 and 1 lets stream-in overwrite row 0 while the program still reads it, if the depth does not count the row popped last.
     - The room rule ``IN_COUNT + IN_HIST < IN_LEN`` counts the row popped last within ``IN_HIST``. The specification now says so with an example: a program that reads the last popped row and ``h`` rows before it sets ``IN_HIST`` = ``h`` + 1.
     - bench run ``banks``, history part: a full ring at ``IN_LEN`` 4 and ``IN_HIST`` 2, and at 5 and 3, reads the kept rows and the row just beyond them; a depth one higher or one lower fails it
   * - R22
     - already handled
     - If the slave counts host writes, a lone debugger write at 0x0_1008 makes a later program load commit every word one write early with mixed quarters. Whether an ERROR on the fourth write discards the staged data is not stated.
     - The quarter-3 write alone commits, at its own address. An ERROR leaves the staging word as it was, so the write can be repeated. Both are stated under Host accesses.
     - bench run ``host`` (lone quarter-2 write, then a program loaded and run; refused quarter-3 write repeated after HALT); host unit bench run ``staging`` (also ERROR from a core reset, then the repeat); a write-counting slave fails both
   * - R23
     - already handled
     - A word that loads row R into VWR 0 and writes its SIMD result to word 2 of VWR 0 has no stated outcome, and a model could run the operation after the load and lose the result.
     - The load lands at t+3 and the write-back replaces its word at t+6, so VWR 0 holds R with word 2 replaced. A word's own write-back never holds its load. Both are stated under VWR interlocks.
     - bench run ``hazards`` (``load_and_write_back_one_word``, the VWR stored and read back)


Release 1.1 review
------------------

The saturation flags of release 1.1 were reviewed from the requirements, the specification change and the ECO plan (``eco_1.1.rst``) before the RTL patch, by working cases through them against the release 1.0 RTL and the routed ``route_15`` netlist. Items E1 to E8 are the findings, and H1 to H6 the cases that already held. E9 was found later by the testbench, while its reset checks were tightened.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 27 27

   * - id
     - outcome
     - failing case
     - fix
     - covered by
   * - E1
     - fixed (specification)
     - A word with ``wb``, ``sat``, ``round`` and ``n`` = 1 writes back ``v`` = -65,537. ``v >> 1`` is -32,769 and rounds to -32,768, which is in range, so the first wording left bit ``i`` clear. The result register's clamp is decided before rounding and selects 0x8000, and the flag is loaded from that decision, so the hardware sets the bit.
     - The specification defines the bit by the clamp decision, with this value as its example. The model follows it. No gate changes, and the value written is the same either way.
     - model test ``test_clamp_flag_follows_the_clamp_decision`` (fails on the earlier model), case ``saturation``
   * - E2
     - fixed (plan)
     - About half of the filler sites beside cells serve as padding. A new gate put into any filler gap could abut a flop with five signal pins and break the padding rule, and the plan ran none of the project's own checks on the ECO database.
     - The ECO legalizes with the flow's padding, and ``make signoff`` runs the rule, scan, reset and clock checks on the ECO's final database.
     - ``check-rules-routed`` on the ECO database, runs ``eco_02`` and ``eco_03``
   * - E3
     - fixed (plan)
     - Putting each new flop after its nearest scan flop puts all 32 on 11 chains, since the lanes and the register block lie on chains 1 to 12. One chain then reaches 596 flops while chain 14 stays at 593, against a spread of at most 2.
     - Each flop goes after the nearest flop of a chain that is still below the longest allowed length, shortest hop first. With the 49 flops of the final patch every ``core_clk`` chain ends at 596 flops.
     - chain lengths in the ECO log, scan shift check on the ECO netlist
   * - E4
     - fixed (plan)
     - ``SAT_FLAGS`` and the revision byte change ``rsp_rdata[15:0]``, whose fan-in cones in ``route_15`` hold about a thousand cells. If synthesis rebuilds the read multiplexer, few of its nets match, so the estimate of 60 to 120 gates is too small, and bounds set after the run bound nothing.
     - The first patch kept the new offset in the multiplexer, and its trial copied 398 gates and swept 268, which the route could not close (``eco_01``). The flags and the new revision are now merged behind the response register, so the multiplexer and its nets stay as they were, and the transfer copies 202 gates and sweeps 32. The bounds of the frozen goals were set from the patch's synthesized size and that trial before the route.
     - ``[frozen]`` goals of the ECO configuration, runs ``eco_01`` and ``eco_02``
   * - E5
     - fixed (specification)
     - A START written while a program halts is taken one cycle after the HALT word issues and clears the flags, while the HALT word and the five words before it still set theirs in the next six cycles. Those flags show in the new run.
     - The specification says that words issued before a START can set flags for six more cycles, and that START must follow DRAINED to keep runs apart.
     - case ``saturation`` (START after DRAINED)
   * - E6
     - fixed (specification)
     - With 4 lanes and ``half`` = 1, datapath lane 1 writes word lane 5 and sets bit 1, while a reader could expect bit 5, which reads 0.
     - The specification names the datapath lane and gives its word lane.
     - case ``saturation_l4``, model test ``test_four_lane_flags_follow_operation_lanes``
   * - E7
     - fixed (specification)
     - "Accepted at any time with OKAY" contradicts the ERROR that a host access gets while the core is in reset.
     - The wording is now "whether the sequencer runs or not".
     - bench run ``reset_core``
   * - E8
     - fixed (specification)
     - The specification gives no latency from the AHB ports to the core cycle that takes an access, so a bench on the ports can't tell whether a read or a clear fell before, with or after an event.
     - The specification says so, and points software to DRAINED. The bench calibrates the latency for its own clocks and checks the same-cycle rule by sweeping the delay of the access.
     - bench run ``sat_flags``
   * - E9
     - fixed (specification)
     - The Resets table said that the stream ports are ready from the second ``core_clk`` edge after ``core_rst_n`` rises. The release 1.0 RTL raises ``s_axis_tready`` right after the third, because its ready register leaves reset on the second. A bench check at the second edge failed every reset run on the signed-off RTL.
     - The specification now gives the third edge, which is what the signed-off design does. The RTL is not changed.
     - bench runs ``reset_core``, ``reset_pulse`` and ``powerup`` (a design that raises ``tready`` one edge later fails them)
   * - H1
     - already handled
     - A write of 1 or a taken START in the cycle of either kind of event.
     - ``(flags & ~clear) | events`` keeps the bit set.
     - bench run ``sat_flags``
   * - H2
     - already handled
     - First read cycles against the pipeline: op_valid in ``t+1``, M1 to AC in ``t+2`` to ``t+4``, the accumulator flag set at the end of ``t+5`` and the write-back flag at the end of ``t+6``, the drain counter at 6 in ``t+7``.
     - As specified.
     - bench run ``sat_flags``
   * - H3
     - already handled
     - A sum exactly on either 40-bit limit, MUL and NOP with ``wb`` and ``sat``.
     - No accumulator flag in these cases. MUL and NOP may set the write-back flag.
     - model tests, case ``saturation``
   * - H4
     - already handled
     - The overflow condition ends the accumulator adder, which has 90 ps in hand at SS at its worst bit, and synthesis splits it into two nets.
     - The event flop sits in its lane and takes an OR of the two and the enable. The flag path from the lanes to the register block has a whole cycle.
     - ECO sign-off, slack at SS
   * - H5
     - already handled
     - A new scan hop into a clock-gated accumulator flop clocked 10 ps later, and the unknown state of the event flops after reset.
     - Hold repair of the ECO mends the hop. Both event flops are reset, and the clamp event is masked by ``res_valid``.
     - ECO sign-off hold at FF, four-state reset check of the patched RTL
   * - H6
     - already handled
     - A core reset in mid-run, a read in the first cycle after it, and ``hresetn`` alone.
     - The flags are core registers with a reset and have no ``hclk`` state.
     - bench run ``sat_flags``

Release 1.2 review
------------------

The register window decode of release 1.2 was reviewed before its RTL patch, from the requirements, the interface specification (Registers, Register window decode, Revisions, Host accesses, Resets) and the release 1.2 ECO plan. The cases were worked through the release 1.0 register block with the release 1.1 patch applied, the host bridge, the AHB slave and the release 1.1 netlists, and through the ECO flow and sign-off of release 1.1. Items W1 to W5 are the findings, and K1 to K8 the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - moderate (specification)
     - Release 1.1, sequencer halted: a write of 0x0000_0155 at 0x140 leaves ``AGU_BASE[0]`` at 0, a write of 0x0000_FFFF at 0x1A0 leaves ``SAT_FLAGS`` set, and a write of 0x1234 at 0x1C0 leaves ``SREG[0]`` at 0. The specification (Register window decode) says that in releases 1.0 and 1.1 a write at 0x100k + r acted as a write at r, so a bench written from it expects all three to change. The generator, scalar register and flag-clear decodes of those releases already required ``haddr[11:8]`` = 0. Only ``CTRL``, ``START_PC``, ``IN_BASE``, ``IN_LEN``, ``IN_HIST``, ``OUT_BASE``, ``OUT_LEN`` and ``PERF_CLEAR`` were reached at an alias, and only those six config registers took a write there while running.
     - The paragraph lists the offsets that aliased and says that the others had no effect. Note that bench cases at aliases of the generators, the scalar registers and ``SAT_FLAGS`` pass on release 1.1 as well, so they can't kill a design that lacks the new term.
     - bench case decode: halted, write 0x55 at 0x10C, 0x3FF at 0x320 and 0xF at 0x124, then 0x2 (HALT) at 0x104 while running, 0x1 at 0x19C with non-zero counters, each read back at its listed offset unchanged (all fail on release 1.1); the same case run on the release 1.1 sources for the aliases at 0x140, 0x1A0 and 0x1C0
   * - W2
     - serious (plan, sign-off)
     - The bound on nets rerouted is to be about 5.8 for each touched net, the figure of ``eco_03`` (3,101 for 532). Applied to ``eco_03`` itself it gives 532 x 5.8 = 3,086, below that run's own 3,101, so a route as good as the 1.1 mean fails. The 1.2 edit lies where the 1.1 moves gathered, because the register block's logic stands at x = 64 to 96 um in the logic band beside the SRAM pin edges. Note also that 5.8 is not the moves per touched net that ``eco_04`` measured (2,377 untouched nets moved by the route of 532, about 4.5). It is the whole figure over the touched nets, so it also holds the touched, added and removed nets and the 142 nets that the clear and repair stages moved.
     - The derivation states the rule exactly: which touched count (the netlist stage's list), the factor taken from the worst 1.1 run that placed cells in the band (``eco_04h``: 3,150 changed nets after its route stage alone, plus 283 added and removed nets, is 6.5 per touched net), and a separate allowance for the clear and repair stages, with margin. Taken, with the added, removed and touched nets counted apart and 5.39 moves for each net routed from ``eco_04h`` (``doc/eco_1.2.rst``, Sign-off).
     - sign-off frozen check of the 1.2 configuration (goal ``nets_rerouted``), with the derivation in the run record before the route
   * - W3
     - moderate (plan, sign-off)
     - The bounds follow whatever edit the transfer makes. If the point search falls back to copying cones, the plan's own estimate is about 420 gates onto 320 register inputs, so at least 420 new nets and a bound of at least 420 x 5.8 = 2,436 nets rerouted, three quarters of the whole 1.1 figure, for a change of one term. A single point on the strobe (one gate, its output net and about two reused inputs) gives a bound near 20. A goal derived from the edit can't reject an edit that is larger than the change needs, and the transfer can be run again with other options before the bound is written.
     - Taken in part. The bounds are derived from the edit that the search makes, before the route, as the release procedure asks, and the plan states that edit's size beforehand: the search stops the flow above 100 copied cells, and a larger edit goes back to the plan. Synthesis spreads ``register_write`` over several decode gates, so no single point exists (``runs/eco_05.rst``).
     - cone transfer summary compared with the derivation, sign-off frozen check of the 1.2 configuration
   * - W4
     - low (plan, flow)
     - The point search, the reuse of routed nets by equal simulated value and the search's own final check all use the same 131,072 patterns (seed 11), so the final check can't fail on a difference that those patterns never excite. For a write at an alias of ``PERF_CLEAR`` (0x19C to 0xF9C), drawn as the search draws, only 5 to 7 patterns excite it (20 seeds counted, flops read at Q or QN). A net that matches on those patterns alone would be reused, and the plan finds that only with the sign-off's equivalence after route, repair, fill and GDS.
     - The netlist stage's output is proven equal to the patched synthesized netlist with the equivalence checker before placement, as CI does for the flow's last netlist. On the first edit it found a real difference: a write at ``PERF_CLEAR`` (0x09C) while the sequencer runs no longer cleared the counters. The counterexample now joins the search's patterns (``runs/eco_05.rst``).
     - equivalence of the 1.2 netlist stage's database netlist with the patched synthesized netlist; sign-off ``equiv`` and ``rtl`` of the 1.2 configuration
   * - W5
     - low (plan)
     - The revision change is a second edit. In release 1.1 response bit 8 is ``id_response ? 0 : rsp_rdata[8]``, and in 1.2 it becomes ``id_response | rsp_rdata[8]``, a separate cone into the host bridge's ``response_rdata[8]``, not part of the one term on ``register_write``. The bound derivation and the count of points must include it.
     - The plan names both edits and counts the second one's cells and nets in the bounds.
     - bench case decode: read ``ID`` gives 0x5244_0308 and a read at 0x100 right after it gives 0; sign-off frozen check
   * - K1
     - no fault
     - Writes at listed offsets, for example 0x0000_0012 at ``START_PC`` (0x00C) while running.
     - ``config_write`` already needs ``haddr[11:8]`` = 0, so the new term changes nothing where that holds. The write still gets ERROR and no effect.
     - bench case decode
   * - K2
     - no fault
     - Holes at 0x014 to 0x01C, 0x03C and 0x0A4 to 0x0BC, read and written with 0xFFFF_FFFF, halted and running.
     - No decode matches them in any release. They read 0 and a write gets OKAY. The write loads ``agu_host_value``, ``sreg_host_index`` and ``sreg_host_wdata``, which act only with a generator or scalar-register pulse, so nothing is seen at the ports.
     - bench case decode
   * - K3
     - no fault
     - Reads at 0x100, 0x1A0 and 0xFFC in release 1.1, each right after a read of ``ID`` or ``SAT_FLAGS`` with flags set.
     - ``register_data``, ``sat_response`` and ``id_response`` all need ``haddr[11:8]`` = 0, and each register request reloads them, so every read at 0x100 to 0xFFF returns 0, as the plan says.
     - bench case decode
   * - K4
     - no fault
     - With the planned term: START at 0x104, HALT at 0x804, STEP and RESUME at 0xF04, ``PERF_CLEAR`` at 0x19C, ring restarts at 0x120, 0x124, 0x130 and 0x134, ``SAT_FLAGS`` clear at 0x1A0, generator and scalar-register writes at 0x14C and 0x1C0.
     - Every pulse, the counter clear and the flag clear (including the one from a taken START) are built from ``register_write``, so none remains at an alias.
     - bench case decode
   * - K5
     - no fault
     - A write of 0x1 at 0x104 in the first cycle after ``core_rst_n`` ends, and in the first ``hclk`` cycle after ``hresetn`` ends.
     - ``req_valid`` is a one-cycle pulse from the bridge and ``req_addr`` is loaded at the accept, so the new term adds no state. The access is served as at any other time, with OKAY and no effect.
     - bench runs ``reset_core`` and ``reset_ahb`` with an aliased write as the first access
   * - K6
     - no fault
     - Window edges: a write at 0xFFC (the alias of ``SREG[15]``) and a write at 0x1000.
     - 0xFFC is unlisted and already had no effect in release 1.1. 0x1000 is quarter 0 of control-store word 0 and only fills the staging word.
     - bench case decode, bench run ``host``
   * - K7
     - no fault
     - Timing, hold, scan and clock tree of the new gate.
     - The gate lengthens paths from the request flops, so hold at FF can only improve. No register-block endpoint is among the worst setup paths of the 1.1 fill stage. No flop is added, and the register block has no clock gates, so the chains and the clock tree stay as they are.
     - sign-off timing and clocks of the 1.2 configuration, scan shift check on the 1.2 netlist
   * - K8
     - no fault
     - Rebuild of releases 1.0 and 1.1 with the release 1.2 make include in place.
     - The include defines only new names and targets, so the recipes of both releases expand as before.
     - both layouts rebuilt as the same files in the release run

Release 2.0 speed grade
-----------------------

The plan for the 1 GHz grade (the plan, Speed grade: release 2.0 at 1 GHz) and the paths of its trial were reviewed before any RTL change, by working the cases below against the release 1.2 RTL, the trial's reports at placement, repair and global route, and the sign-off records of release 1.2. G1 to G4 need a change to the plan or the flow before the RTL patch is written. The items marked "no fault" are cases that the plan survives.

The trial that this review read had taken release 1.0's RTL, by a fault of the grade's make call (``runs/g1000_01.rst``), so the figures quoted in G1 to G4, G8 and G15 are that run's. The trial of record, on release 1.2's RTL, has no register read decode among its worst paths, since release 1.2 decodes the register window differently, and confirms G3 (81.1 ps with the SRAM pins at global route). The other findings stand as written, and the plan takes them up as S5, S6 and its notes on adders, ports and pins.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious (plan, flow)
     - The trial table stops at repair, but the trial went on to global route, and there the figures are setup -72.5 ps and -4,381.7 ps TNS at SS. The worst path is ``u_host_bridge.req_addr[3]`` to ``u_csr.rsp_rdata[21]``, the register read decode (320.7 ps launch, 1,319.3 ps arrival, slews up to 227 ps on ``OA332x1`` and ``AND5x1``). It belongs to no class of the table, and none of S1 to S5 touches it. Next come ``u_csr.out_base[0]`` to ``u_stream_out.read_row[9]`` at -15.6 ps, a ripple of ten full adders for ``out_base + pointer + 1``, and the row address at -7.7 ps. The flow repairs setup only on placement estimates, and the global route stage repairs hold alone. Release 1.0 gained 57.5 ps from global route to the routed layout in ``route_15`` (-6.4 to +51.1 ps), so the register read would still miss by about 15 ps.
     - The trial table gets a global route column and two more classes, the register read into ``rsp_rdata`` and the output ring row into ``read_row``. ``row_step`` and ``row_same`` become prefix adders like S3. The register read keeps its registers and cycle, so it is closed by setup repair on global route parasitics in the grade's settings, followed by hold repair, and by the decode of ``index`` restructured as an AND-OR of one-hot selects if repair falls short.
     - trial run again to global route with every class at 0 ps or better there, and sign-off ``slack`` of the 2.0 configuration
   * - G2
     - moderate (constraints)
     - The repair stage's own worst path (+2.8 ps, against +9.0 in the table's "all" row) and the ten worst paths of the ``path delay`` group at global route (to -25.4 ps) run from ``scan_en`` to the SE pins of ``hclk`` flops (``u_ahb_slave.address[3]``, ``u_host_bridge.payload_wdata[38]``). The flow leaves ``scan_en`` free, times it as a ``core_clk`` input at half the period (500 ps from the mean arrival, 287.2 ps after repair and 321.2 ps after global route), and bounds it into ``hclk`` by the one-period crossing limit. That leaves 213 ps, then 179 ps, for a net of about 9,000 pins, against about 255 ps at 900 MHz. Repair spends eleven SLVT repeaters on one branch. The path does not exist in ``func``, where ``scan_en`` is held at 0, and in ``shift`` it has 10 ns.
     - A setup exception in the flow constraints from ``scan_en`` to ``hclk`` registers, with its reason written beside it (held in ``func``, timed at 10 ns in ``shift``). Hold stays timed, so R11 still holds. The plan says that this is the one constraint added besides the period.
     - trial run again, with no ``scan_en`` path among the worst at repair or global route, and sign-off shift setup (+750.6 ps in release 1.2) and FF hold in ``shift``
   * - G3
     - serious (plan, flow)
     - After the trial's global route the register clock pins see 292.6 to 344.9 ps and the SRAM pins 261.2 to 292.7 ps. That is 83.8 ps of skew over registers and macro pins, which the project's clock check limits to 80 ps, and the latest register is 5.1 ps under the 350 ps insertion limit and 7.9 ps later than in ``route_15`` (337.0 ps). The SRAMs now lead the register mean by 48.7 ps, against about 37 ps at 900 MHz. The plan says that the clock targets stand but gives no clock figure of the trial.
     - The plan states the trial's clock figures and a target for the grade. The register spread is trimmed back to release 1.0's 44 ps (the latest leaves are in ``u_operand_select``), and the SRAM buffers of slices 2 and 3 (261 ps) are slowed so that no SRAM leads the register mean by more than about 35 ps. SRAM input hold at that lead is checked at FF.
     - the project's clock check on the trial's global route and on the routed 2.0 layout (insertion at most 350 ps, skew at most 80 ps with macro pins) and sign-off ``clocks``
   * - G4
     - moderate (plan)
     - S5 is left open, so it cannot be reviewed before the RTL changes, and the cheap fix is already spent. After repair the control-store read into ``plan_read`` has +14.8 ps and the fetch address into the macro +48.0 ps, so moving the control-store clock about 15 ps earlier would balance the two. That adds 15 ps to the skew with macro pins, which G3 already finds over the limit. A fix in logic that keeps the registers is still open. For example the plan could be computed for both values of ``forward_hit`` (the forwarded scalar register against the file's) and selected last, as S4 does for ``m_axis_tready``.
     - S5 is written into the plan as a change of logic only, with its path and figure from the trial run again, and reviewed before its RTL. No further SRAM clock lead is taken.
     - trial run again, class ``sequencer`` at 0 ps or better at global route, bench run ``hazards`` and the equivalence of the 2.0 RTL with release 1.2's
   * - G5
     - moderate (plan)
     - S1 puts each negate bit "in the empty low columns of the next row", but row 7's bit (column 14) has no next row. Take an MSU with multiplier 0x0000. Every digit is 0, so all eight rows are 0x1FFFF with their negate bits set, and the true product is 0. With row 7's bit lost it is 0xFFFF_C000. Likewise 0x8000 times 1 gives -49,152 instead of -32,768.
     - The plan says where row 7's bit enters the tree, as a ninth row or folded into the sign extension constant. The bench's arithmetic cases get MSU with a zero multiplier and multiplier 0x8000 with either sign of multiplicand.
     - bench run ``arith`` with those cases, and the equivalence of the 2.0 RTL with release 1.2's
   * - G6
     - moderate (verification)
     - "Proved equivalent with registers paired by name" does not hold for S1. In every release so far about 160 product bits of the multipliers have rested on random simulation in the equivalence check (``runs/release_1.0.rst``), and S1 changes exactly the logic in front of those bits. A fault that needs a rare carry pattern can pass on random patterns. For example, a final adder whose group carry into bit 24 is wrong only when bits 8 to 23 all propagate is excited by about one pattern in 65,536.
     - S1 also gets an exhaustive bit-parallel comparison of the new product sum with release 1.2's over all 2^33 values of multiplier, multiplicand and negate (8.6e9 cases), which reach every ``partial`` state that the function uses, and a random one over any ``partial`` and ``partial_negate`` values, as scan can load them. The record states which product bits were proved and which simulated.
     - that comparison in the 2.0 run record, and the equivalence of the 2.0 RTL with release 1.2's with the simulated bits listed
   * - G7
     - minor (plan)
     - The plan cites ``runs/g1000_01.rst`` and ``make g1000-equiv``. Neither exists in the repository, so the trial figures and the proof can't be checked from the plan.
     - The run record is written, with the global route and clock figures of G1 to G3, and the target is added to the grade's make include before the RTL patch.
     - the run record, and ``make g1000-equiv`` in the 2.0 release run
   * - G8
     - minor (plan)
     - The worst row-address path after repair and after global route starts at ``u_sequencer.is_rt_agu[1]``, not at ``is_rt_sreg``. Synthesis has folded the source case into the adder's operands, so the AGU row passes an ``AO32`` and an ``AND2`` into eight carry stages (579 to 997 ps). Synthesis also maps every ``+`` to a ripple of full adders, which the ``read_row`` path of G1 shows as well. A prefix adder written with ``+``, or placed ahead of the source selection, keeps the ripple.
     - In S1, S2, S3 and G1 each prefix adder is written out as generate and propagate logic, and in S3 the sum is a signal of its own with the four-way source selection after it.
     - trial run again, classes ``row_address``, ``multiplier`` and ``accumulator``, with no ``FAx1`` carry chain on their worst paths
   * - G9
     - minor (plan)
     - S4 says that ``read_req``'s next value comes from state alone. It also depends on ``read_grant`` (the bank arbiter's ``sout_grant``, which is combinational from the registered requests and rows of the sequencer, both streams and ``read_req`` itself) and on ``staged``. The split on ``m_axis_tready`` is still exact, because ``send`` is its only use. The register is ``read_req$_SDFF_PP0_``, and since the kit has no flop with a synchronous reset, the reset by ``rst`` or ``out_restart`` is a gate in front of D. The port path is then the select and that gate.
     - The plan's wording is corrected, and it states that the reset term stays after the select, or goes into both halves.
     - trial run again, class ``m_axis_tready``, and a directed bench case that restarts the output ring while ``m_axis_tready`` toggles, with the equivalence of the 2.0 RTL with release 1.2's
   * - G10
     - minor (plan)
     - "Cycle for cycle at every port" can't hold at the scan and AHB ports. The chains are stitched by location after global placement and regrouped by clock leaf, so the 2.0 chains can hold other flops in another order, and ``scan_out`` then differs from release 1.2's in every shift. The AHB wait states follow the crossing (interface specification, Host accesses), which is shorter in ``hclk`` cycles with a faster ``core_clk``.
     - The plan says that the stream ports and every register keep release 1.2's behaviour cycle for cycle, that AHB responses and data are the same with wait states set by the crossing, and that the chains and their patterns are new with the 2.0 netlist.
     - scan shift simulation through every chain of the 2.0 netlist, and release 1.2's bench on the 2.0 RTL and netlists at 1.000 ns
   * - G11
     - minor (plan, flow)
     - The plan says that pins and abstract are release 1.0's but not how. Every pin except ``core_clk`` and ``core_rst_n`` is placed by the pin placer within its edge region, from the netlist of the run. The only comparison with release 1.0 (``make check-handoff-same-abstract``) runs at hand-off, after the whole flow, so a moved pin is found last.
     - The grade places each pin at release 1.0's location by query, or runs the abstract and pin order comparison right after the floorplan in CI.
     - abstract and pin order comparison on the 2.0 floorplan and at hand-off
   * - G12
     - no fault
     - Cycle behaviour of S1 to S4 at reset, stall, loop end, ``out_restart`` and scan. All four are combinational. They add or remove no register, no clock gate and no enable, so ``rt_row`` still loads on ``issue``, a stall holds every register as before, and every gate still takes ``scan_en``. In four-state simulation ``product`` and the accumulators are unknown during reset in both RTLs, since they have no reset and the accumulator gates open with ``rst``. ``acc_saturated`` and ``read_req`` are reset, and ``ac_accumulate`` is reset, so ``ac_accumulate && acc_overflow`` is 0 after reset in both. A hand-written adder is less pessimistic than ``+``, never more.
     - None.
     - ``make check-reset``, ``make check-scan`` and sign-off ``gatesim`` on the 2.0 netlist
   * - G13
     - no fault
     - Where ``m_axis_tready`` goes. It is used only in ``send``, which feeds ``read_req`` (S4), ``main_valid``, ``spare_valid``, ``ready`` and the enables of the eight port gates (``main_load``, ``spare_load``). The queue's ``move`` and ``accept`` depend on ``ready``, a register. The gate enables have +88.3 ps after repair with 116.4 ps of cells, and those three registers are one multiplexer from ``send``.
     - None.
     - trial classes ``m_axis_tready`` and ``clock_gate_enable`` at global route, and the sign-off port budgets
   * - G14
     - no fault
     - Other classes at 1.000 ns after repair. ``s_axis`` inputs have +202.4 ps behind the 400 ps budget, the crossings +669.5 and +699.4 ps against the one-period bound, write-back +60.6 ps and the AHB inputs +1,131.5 ps. Figures through the SRAMs carry the 10% derate of their typical-only view and are estimates, as the plan says under Memories.
     - None.
     - sign-off ``slack`` and port budgets of the 2.0 configuration
   * - G15
     - no fault
     - Hold at FF with more SLVT. An ``SDFHx1`` at FF (10 ps slew, 1.44 fF) has 32.6 ps clock-to-QN in LVT and 28.4 ps in SLVT, so a scan hop from a flop that repair swaps to SLVT (``req_addr[3]`` in the trial is one) loses about 4 ps of release 1.2's +5.4 ps. The flow repairs hold after every setup repair, and the trial ends at +5.7 ps at FF with 733 hold buffers (892 in ``route_15``). The SLVT share is 14.8%, under the 25% limit.
     - None, as long as the setup repair added for G1 is followed by hold repair.
     - sign-off hold at FF in both modes, and the project's clock check for the SLVT share
   * - G16
     - no fault
     - IR drop and power. Release 1.2 has 110.6 mW and 2.24%. Raising all of the power by 1,111/1,000 is pessimistic, because the 51 mW of the macros is a fixed figure, and it gives 122.9 mW. SLVT leaks more at SS and 100 C (``INVx1``: 38.8 nW against 6.2 nW). About 2,400 more SLVT cells at 14.8%, or 7,100 at 25%, add 0.3 to 0.9 mW even at four times an ``INVx1`` each. That gives at most 124 mW and 2.51%, under 3%. The plan's "leakage unchanged" is loose but does not matter.
     - None.
     - sign-off ``ir`` and ``power`` of the 2.0 layout (estimates, as the macro powers are given figures)
   * - G17
     - no fault
     - Throughput. The grade keeps every cycle of release 1.2 at the stream ports and in the sequencer, so the FIR workload takes the same cycles, 0.9697 SIMD operations per cycle.
     - None.
     - bench run ``workload`` on the 2.0 RTL (``FIGURE simd_ops_per_cycle``, goal 0.9)

Where each finding went. G1 is release 1.0's register read, and release 1.2's decode needed no change (an AND-OR rewrite was tried in ``g1000_02`` and placed the read 140 ps later, so it was dropped); ``row_same`` and ``row_step`` became prefix adders (S6), and the grade's settings repair setup again at global route. G2 is left as it stands, since the setup repair at global route closes the ``scan_en`` paths in ``g1000_03a``. G3 is met by LVT buffers at the SRAM clock pins (73.4 ps with the SRAM pins at global route of ``g1000_03a``). G4 became S5. G5 is covered by the directed cases of ``tests/unit/g1000_mac``, which fail on a mutant that drops the bit. For G6, the equivalence of the 2.0 and 1.2 netlists (``make g1000-equiv``) decided all 21,656 points, product bits included, by proof, so no exhaustive simulation was run. G7 and G11 are answered by ``runs/g1000_01.rst``, ``make g1000-equiv`` and ``make g1000-check-pins``. G8 to G10 are taken into the plan's text, and the stream-out unit bench counts ring restarts that meet a request for either value of ``m_axis_tready`` (G9) and fails if none occurs or if a mutant applies the restart to one half only.
