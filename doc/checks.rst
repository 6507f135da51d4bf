Project checks
==============

The sign-off command covers timing, layout and the testbench for Rawang-DSP. Four properties of this block are left for us to check: all scan chains shift, no control output is unknown after reset, the layout keeps the three manufacturability rules, and the ``core_clk`` tree meets its insertion and skew targets. The hand-off views have checks of their own (``doc/handoff.rst``). Each one has a short script in ``scripts/`` and a make target, and each was seen to fail on a bad input kept in ``tests/cases/checks/``. A check also fails when it cannot run, for example on a missing file, a line it cannot parse or a simulation that stops before its last report.

.. list-table::
   :header-rows: 1
   :widths: 20 22 33 25

   * - target
     - script
     - input
     - bad input (target)
   * - ``check-scan``
     - ``scan_shift.py``
     - stitched netlist ``build/flow/4_stitch.v``, or the final one given as ``SCAN_NETLIST``
     - ``scan_bad.v`` (``check-scan-bad``)
   * - ``check-reset``
     - ``reset_x.py``
     - the RTL listed in ``design.json``
     - ``reset_bad.patch`` (``check-reset-bad``)
   * - ``check-rules``
     - ``check_rules.tcl``
     - placed database ``5_place.odb``, padding and bands only
     - ``rules_bad.def`` and the placed database (``check-rules-bad``)
   * - ``check-rules-routed``
     - ``check_rules.tcl``
     - routed database (``ROUTED_DATABASE``, ``final.odb`` by default), all three rules
     -
   * - ``check-clock``
     - ``check_clock.tcl``
     - database with the tree built (``CLOCK_DATABASE``, ``6_cts.odb`` by default), with its SPEF as ``CLOCK_SPEF`` once routed
     - ``clock_bad.def`` (``check-clock-bad``)

``make checks`` runs the four checks and ``check-floorplan``, and ``make checks-bad`` runs the bad cases. A bad case passes only when its check fails with the failure that the input was made for. Logs and simulation files go to ``build/checks/``.

Scan shift
----------

The chains are traced in the netlist, from each ``scan_out`` back to its ``scan_in`` through buffers and inverters, so that the lengths come from the netlist and not from the stitching report. The ASAP7 scan flop has only a QN output, so each flop inverts. A chain of n flops and k inverters therefore shifts its pattern out inverted when n + k is odd. Any other cell on the path, a loop or a scan flop in no chain fails the check.

The simulator then runs the netlist from X with the kit's cell models and no cell timing. Both clocks run together at the 10 ns shift period with ``scan_en`` at 1, and the other inputs are held at 0. Each chain gets a random pattern (fixed seed) as long as the longest chain plus 128 bits, changed at the falling edge. ``scan_out`` is compared after each rising edge from the one that fills the chain, so a chain that is one flop shorter or longer than traced fails on about half of the bits. The macros use the testbench's models, and the kit's model of the clock gate runs as it is.

The check says nothing about capture with ``scan_en`` at 0, ATPG coverage or shift timing. Hold in the shift mode is for sign-off timing.

Reset
-----

The simulator runs the RTL from X in four states. Both resets are asserted from time zero and held for four cycles of their own clock with the clock running, as the interface specification requires (section Resets). ``core_rst_n`` is then released asynchronously, and ``hresetn`` 50 ps after an ``hclk`` edge. The two clocks start 370 ps apart. Control inputs are idle (``s_axis_tvalid``, ``m_axis_tready``, ``hsel``, ``htrans`` and ``scan_en`` at 0, ``hready`` at 1), and the data inputs (``s_axis_tdata``, ``haddr``, ``hwrite``, ``hsize``, ``hwdata``, ``scan_in``) are driven X.

From the release on, all outputs except ``m_axis_tdata`` and ``hrdata`` is sampled at each falling edge of both clocks for 64 ``hclk`` cycles, and any X or Z bit fails. The port list is read from the top module, so a new port is checked without a change to the script. This is the four-state run of design review item R8.

A reset of one domain alone, traffic around a reset and the netlist are left to the testbench and to the sign-off command's gate-level runs.

Manufacturability rules
-----------------------

The script reads a database (or a DEF) reports each exception on a line of its own, and exits non-zero on any.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - rule
     - how it is judged
   * - padding
     - A standard cell whose master has five or more pins besides the supplies (the SDFH scan flops included) must have the site on each side free of any cell but filler. Filler is LEF class CORE SPACER, which includes the decap cells. A tap cell or a macro in that site is an exception. A site beyond the end of a row counts as empty.
   * - bands
     - M6 and M7 tracks are counted from the first track at or above the core's lower (M6) or left (M7) edge. Tracks 0 to 63 of every 256 are reserved, and a band runs from half a pitch before its first track to half a pitch past its last. Any wire, via enclosure or special wire of a signal, clock or supply net that overlaps a band is an exception.
   * - clock
     - The tree is traced from the ``core_clk`` port through all cells that are not a register or a macro. A net that drives such a cell (a buffer, an inverter or a clock gate) is an upper net. Its routing must stay on M5 to M7, except for shapes below M5 that lie within 1 um of one of the net's pins. An upper net without routing is an exception.

The clock rule can only be judged once the tree is built and routed. Until then the script prints that it was not judged, and it fails when it is asked to judge the rule, which is what ``check-rules-routed`` does. The script does not check the non-default rule (double width and spacing) on the upper nets, and it leaves spacing and DRC to the router's checker.

Clock tree
----------

The database is timed at SS with the committed constraints, their 5% derates and propagated clocks. Parasitics come from the SPEF when one is given, otherwise from the placement estimate, and the result line says which. The sinks are all register and macro clock pins that ``core_clk`` reaches, so the 18 SRAM clock pins count.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - figure
     - measured as
     - limit
   * - insertion delay
     - latest rising arrival over the sinks
     - 350 ps
   * - skew
     - latest minus earliest arrival over all sinks, which is stricter than the skew between launch and capture registers
     - 80 ps
   * - SLVT share
     - SLVT cells over all standard cells, without taps, filler and decap cells
     - 25%

A tree counts as built when a buffer or an inverter stands between the port and every sink. Without one the check fails with the number of sinks that have none above them. The utilization of 48% at the floorplan is held by ``scripts/check_floorplan.py`` in ``check-floorplan`` and is not measured here. The ``hclk`` tree, the fast corner and clock slew are left to the sign-off command.

Results on the placed design
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 50 12

   * - check
     - input
     - figures
     - verdict
   * - scan shift
     - ``4_stitch.v``
     - 16 chains, 15 of 592 or 593 flops on ``core_clk`` and one of 337 on ``hclk``, 9,228 flops, 2,324 bits compared, none wrong
     - PASS
   * - reset
     - RTL
     - 0 of 5 checked outputs unknown, 257 samples
     - PASS
   * - rules
     - ``5_place.odb``
     - padding 0 exceptions over 22,258 cells, bands 0 exceptions (supply only, no signal routing yet), clock not judged
     - PASS
   * - clock tree
     - ``5_place.odb``
     - no tree yet: none of the 8,909 sinks has a buffer above it, SLVT 10.1% (4,120 of 40,610 cells)
     - FAIL

The clock tree check is meant for the database of the tree stage, and it fails on the placed one as it must. Its figures rest on the placement estimate until the routed database and its SPEF are checked.

Results on the routed design
----------------------------

These are the checks as ``make signoff`` runs them after the sign-off command, on run ``route_15`` (the flow of commit 367a8f4).

.. list-table::
   :header-rows: 1
   :widths: 16 22 50 12

   * - check
     - input
     - figures
     - verdict
   * - scan shift
     - ``final.v``
     - 16 chains of 337 to 593 flops, 9,228 flops, 2,324 bits compared, none wrong
     - PASS
   * - reset
     - RTL
     - 0 of 5 checked outputs unknown, 257 samples
     - PASS
   * - rules
     - ``final.odb``
     - padding 0 exceptions over 22,281 cells, bands 0 exceptions over 48,645 routed signal nets and the supply, clock 0 exceptions over 379 upper ``core_clk`` nets
     - PASS
   * - clock tree
     - ``final.odb`` with ``final.spef``
     - insertion 337.0 ps, skew 72.0 ps over 8,909 sinks with the SRAM pins, SLVT 9.8%
     - PASS
   * - floorplan
     - ``2_scan.def``, ``4_stitch.def``
     - die 283.50 x 226.80 um (1.2500), core 280.80 x 224.64 um, 48.0% at the floorplan, 18 macros, 16 chains
     - PASS

The scan chains of ``final.v`` are those that the flow regrouped by clock leaf after the tree (``flow/scan_order.tcl``), and the scan shift check traces them in the netlist, so it does not depend on the stitching report.

Results on the release 1.1 ECO layout
-------------------------------------

``make signoff-eco`` runs the same checks after the ECO's sign-off, on the ECO's netlist and database and on the patched RTL in ``build/eco/src``. On run ``eco_03`` (after ``signoff_09``):

.. list-table::
   :header-rows: 1
   :widths: 16 22 50 12

   * - check
     - input
     - figures
     - verdict
   * - scan shift
     - the ECO's ``final.v``
     - 16 chains of 337 to 596 flops, 9,277 flops, 2,323 bits compared, none wrong
     - PASS
   * - reset
     - patched RTL
     - 0 of 5 checked outputs unknown, 257 samples
     - PASS
   * - rules
     - the ECO's ``final.odb``
     - padding 0 exceptions over 22,397 cells, bands 0 exceptions over 48,882 routed signal nets and the supply, clock 0 exceptions over 379 upper ``core_clk`` nets
     - PASS
   * - clock tree
     - the ECO's ``final.odb`` with its ``final.spef``
     - insertion 338.5 ps, skew 72.2 ps over 8,958 sinks with the SRAM pins, SLVT 9.8%
     - PASS
   * - floorplan
     - ``2_scan.def`` of release 1.0, the ECO's ``final.def``
     - the floorplan and scan targets of release 1.0, with the ECO's placement legal
     - PASS

The scan check traces the chains again in the ECO's netlist, so it covers the 49 new flops and the hops into them. The rule check judges the new cells' padding, the bands with the new wires in them and the unchanged clock layers. The same checks passed on ``eco_02`` after ``signoff_08`` (``runs/signoff_08.rst``).

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bad input
     - what the check reported
   * - ``scan_bad.v``
     - Two short chains. The clock gate of chain 0 has its test enable tied low, so the two flops behind it never shift. The trace passes, and the simulation finds 129 of 129 bits wrong on chain 0 and none on chain 1.
   * - ``reset_bad.patch``
     - Removes the reset of ``spare_valid`` in ``stream_out``. ``m_axis_tvalid`` is X at the first sample after the release (12.1 ns) and the check fails.
   * - ``rules_bad.def``
     - A scan flop abutting an inverter and another abutting a tap cell, a VDD strap on M7 and a signal wire on M6 inside the first bands, and a ``core_clk`` wire running 6 um on M4 away from any pin. Exactly these five exceptions are reported, and the compliant neighbours, straps and clock net beside them are not.
   * - ``5_place.odb`` with the clock rule asked for
     - Fails as asked for but not judged, since no upper ``core_clk`` net is routed.
   * - ``clock_bad.def``
     - A root buffer feeding four flops and a chain of 16 SLVT buffers to a fifth. Skew 248.1 ps and SLVT 72.7% fail, with an insertion of 274.0 ps (run of commit da626b8).

The checks added for release 1.0 are seen to fail as well:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bad input
     - what the check reported
   * - ``old_outline.sed`` on ``2_scan.def`` (``check-floorplan-bad-outline``)
     - The die of 282.96 by 226.80 um from before the 1.25:1 outline. The floorplan check fails on ``die aspect ratio 1.2476``.
   * - ``paths_bad.txt`` (``check-path-record-bad``)
     - A timing report cut off before its slack line. The path summary of the run records stops with ``no slack for the path``.
   * - the chain-end walk of route_14
     - The scan reorder compares the driver of every logic input before and after. With the walk that route_14 used, it stops the flow on the three inverters that the walk moved (``runs/route_15.rst``).
   * - ``timing_model_bad.py`` (``check-timing-model-bad``)
     - The functional SS model with one hold arc 10 ps easier. The model check fails on exactly that arc, rise and fall (``doc/handoff.rst``).
   * - ``gds_bad.py`` (``check-handoff-gds-bad``)
     - The hand-off GDS with a label moved off its pin, a pin on the wrong metal and an SRAM reference deleted. The GDS check reports exactly these three faults.
   * - ``route_changes_truncated.def``
     - A DEF whose ``NETS`` section has no end. ``scripts/route_changes.py``, which counts the nets whose wiring an ECO changed (``runs/eco_04.rst``), stops with ``no complete NETS section`` and exit 1 instead of a count. It is run by hand; no make target calls it.

The release 1.2 ECO brings four more checks of its own, each seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check (target)
     - what it reported on a bad input
   * - equivalence of the edited netlist with the patched synthesized netlist (``eco12-equiv``)
     - The point search's first edit, which had reused a routed net that matched on every random pattern. The check found 224 performance counter bits different, for a write at ``PERF_CLEAR`` while the sequencer runs, and stopped the flow before placement (``runs/eco_05.rst``).
   * - hand mutants of the write decode (``eco12-decode-mutants``)
     - The first version of the decode case. The mutant that ignores address bits 9 and 10 survived, and ``scripts/decode_mutants.sh`` printed ``FAIL mutant 4 (bits 9 and 10 left out): survived`` and exited 1. The case was then made stronger.
   * - the point search's cell ceiling (``--max-cells`` of ``scripts/eco_rectify.py``)
     - The release 1.2 search run by hand with a ceiling of 10 cells in place of 100. It stops with ``eco_rectify: 53 cells copied, more than 10`` and exit 1 before it writes any edit.
   * - the route stage's splice check (``scripts/def_wires.py compare``; bad input ``def_wires/``, ``check-def-wires-bad``)
     - A spliced DEF in which a net that was not routed again has moved by one track. It reports ``net held: entry differs`` and exits 1. In the route stage the same check fails the stage, so that no later stage starts from the spliced database.

Release 2.0 adds checks of its own, each seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check (target)
     - what it reported on a bad input
   * - pins of the 2.0 floorplan against release 1.0's (``g1000-check-pins``, ``g1000-check-pins-bad``)
     - The 2.0 floorplan with ``m_axis_tvalid`` moved to y = 100 um (``moved_pin.sed``): ``pin m_axis_tvalid: ...`` and ``FAIL 390 pins, 1 differences``. Before the grade copied release 1.0's pins, the check failed on the real 2.0 floorplan with 318 differences.
   * - unit benches of the 2.0 logic (``g1000-unit``)
     - Hand mutants in copies of the RTL, among them row 7's negate bit dropped (``0x8000 x 0x8000`` gives ``3fffc000``), the ``m_axis_tready`` halves of ``read_req`` swapped and ``row_step`` without its carry in. Each made its bench exit 1.
   * - the same four unit benches in the project's simulator, in four states (``g1000-unit-sim``, ``g1000-unit-sim-bad``)
     - The lane with row 7's negate bit left out of the constant row (``mac_row7.sed``): ``FAIL cycle 38 product: 00000000ffffc000, expected 0000000000000000`` and ``UNIT FAIL 1050548 mismatches``, exit 1. The first run of the unmodified MAC bench there failed too, with ``UNIT FAIL 8 mismatches`` in cycles 1 to 3: the lane's product and partial-product registers have no reset, so they were unknown while the bench compared them during its reset cycles, which a two-state build had hidden. The bench now compares from the first cycle after the reset. The release 1.x unit benches run in that simulator too (``unit-sim``) and passed there on their first run.
   * - equivalence of the 2.0 and 1.2 synthesized netlists (``g1000-equiv``)
     - Not planted for release 2.0. The same netlist comparison, as the release 1.2 ECO's equivalence stage, found the difference of the release 1.2 point search's first edit (above).

The host unit bench judges the host interface around resets, and was seen to fail on two earlier bridges:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check (target)
     - what it reported on a bad input
   * - the judgment of accesses around a core reset (``unit``, ``unit-sim``, ``unit-host-bad``)
     - Release 1.2's bridge (``rtl/``), on which ``unit-host-bad`` runs the ``reset_window`` run in the project's simulator: lines such as ``register write at 00864, core_rst_n low 4.492 ns ...: answered ERROR and carried out 8.928 ns after core_rst_n fell, with the core's last edge before the reset at 1.242 ns`` and ``BENCH FAIL 418 errors``.
   * - the end of every ERROR at a core reset by the seventh ``hclk`` edge after the fall (``unit``, ``unit-sim``, ``unit-host-bound-bad``)
     - Release 1.3's bridge (``tests/cases/bridge/release_1.3.patch``), on which ``unit-host-bound-bad`` runs ``reset_window`` and ``core_reset`` in the project's simulator: ``transfers ended ERROR at a core reset: 712, latest end at hclk edge 8 after the fall, bound edge 7`` and ``BENCH FAIL 640 errors`` in ``reset_window``, and 15 errors in ``core_reset``. In Verilator every ``reset_window``, ``core_reset`` and ``read_reset`` run fails on it, at every clock ratio.

Faults planted in copies of the release 1.4 bridge each made a run fail, among them a core side that arms without having seen ``core_down`` (writes answered ERROR and carried out after the reset, at 911 MHz and 1 GHz, though not at 600 or 450 MHz) and an abort two cycles late (ERROR ended at edge 8). Resetting the acknowledge synchronizer with ``hresetn`` is not caught (``tests/unit/host/NOTES.txt``).

The scan shift check's tracer knew ``BUF``, ``HB`` and ``INV`` cells. On the 2.0 layout, repair had put a ``CKINVDCx20`` clock inverter on a scan hop, and the check stopped with ``chain 14 passes through CKINVDCx20_ASAP7_75t_L rebuffer11216`` (``runs/signoff_12.rst``). It now follows ``CKINVDC`` cells as inverters, and the simulation then shifted every chain correctly.

The point search also simulates its edited netlist again and fails unless every register input then matches the patched netlist. That self-check has not been seen to fail, since it uses the same patterns as the search; the equivalence stage is the check that counts.

The reset patch applies to the current ``stream_out.sv``. It has to be renewed when that part of the file changes, and the target then fails on the patch, not on the check.
