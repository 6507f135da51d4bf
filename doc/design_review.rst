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
     - The core side accepts a request only after seeing it low, the ``hclk`` side raises a new one only after the acknowledge is low, and the interface specification states which errored accesses may have taken effect.
     - bench run ``reset_pulse``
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

