Hand-off views
==============

Rawang-DSP goes to chip integration as one hard block, ``rawang_dsp``, placed four times in the SoC. The SoC team gets the layout, an abstract to place and route around it, timing models to time it at the top, and the netlist, parasitics and constraints to time it flat. ``make handoff`` writes all of them into ``build/handoff/`` from the routed layout that the sign-off configuration names under ``[files]`` (``def`` and ``gds`` in ``signoff/rawang_dsp_g900.toml`` for release 1.4, and in ``signoff/rawang_dsp_g1000.toml`` for release 2.2), so the views and the sign-off always judge the same layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - contents
     - corner and mode
   * - ``rawang_dsp.gds``
     - the layout, copied from the flow's GDS merge
     -
   * - ``rawang_dsp.lef``
     - abstract with pins, supply pins and obstructions by layer
     -
   * - ``rawang_dsp_pins.csv``
     - pin order on each edge, for the neighbouring blocks
     -
   * - ``rawang_dsp.v``
     - netlist of the routed block, without fill and tap cells
     -
   * - ``rawang_dsp_func_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, ``func``
   * - ``rawang_dsp_func_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C, ``func``
   * - ``rawang_dsp_shift_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, ``shift``
   * - ``rawang_dsp_shift_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C, ``shift``
   * - ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - parasitics of every routed net
     - slow, fast
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - the block's constraints as they stand on the routed layout
     - ``func``, ``shift``

The views are written by nine sessions of the router (the abstract, one extraction for each corner, one model for each mode and corner, and one SDC for each mode), each of which reads the layout's DEF afresh. The logs, with the worst setup and hold slack that each timing session saw, are in ``build/handoff/logs/``.

Release 1.1
-----------

Release 1.1 adds the saturation flags as an ECO on the release 1.0 layout (``doc/eco_1.1.rst``), so ``make handoff`` now writes the views from the ECO's layout, which ``signoff/rawang_dsp_eco.toml`` names. The abstract and the pin order come out byte for byte as release 1.0's: ``make check-handoff-same-abstract`` writes both again from the release 1.0 layout into ``build/handoff_1.0/`` and compares them, and it fails on a copy with ``core_rst_n`` moved by 0.5 um. The SoC's floorplan and its routing around the block therefore need no change. The GDS, the netlist, both SPEF files, the four timing models and the two SDC files are new, because the block's cells and wires changed. The SoC must take all of them together and time the block again.

.. list-table:: Views of release 1.1 against release 1.0 (``make handoff HANDOFF_FLOW= CPUS=12-14 THREADS=8`` on the ECO layout of run ``eco_03``)
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - check on release 1.1
   * - ``rawang_dsp.lef``, ``rawang_dsp_pins.csv``
     - no
     - ``cmp`` with the views written again from ``route_15``: identical; ``check-handoff`` passes
   * - ``rawang_dsp.gds``
     - yes
     - MD5 ``ba370cd89bfcb7076bff60fd7244a8b0``, the ECO's own merge; ``check-handoff-gds`` passes
   * - ``rawang_dsp.v``, ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - yes
     - 269 cells added and 32 removed, and the wires of the nets that the route changed (``runs/signoff_09.rst``)
   * - the four timing models
     - yes
     - ``check-timing-model`` passes on all four: 1,544 arcs in ``func`` and 1,540 in ``shift`` within 2.0 ps of flat timing or pessimistic within the bound; the ``hwdata`` hold arcs are 17.5 ps (SS) and 11.1 ps (FF) pessimistic, as in release 1.0
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - yes
     - written from the ECO layout; not checked on their own

Release 1.2
-----------

Release 1.2 fixes the register window decode as an ECO on the release 1.1 layout (``doc/eco_1.2.rst``), and ``make handoff`` now writes the views from its layout, which ``signoff/rawang_dsp_eco12.toml`` names. The abstract and the pin order are again byte for byte those of release 1.0, so the SoC's floorplan and routing around the block need no change. The GDS, the netlist, both SPEF files, the four timing models and the two SDC files are new, and the SoC must take them together and time the block again.

.. list-table:: Views of release 1.2 against release 1.1 (``make handoff CPUS=0-7 THREADS=8`` on the layout of run ``eco_08``, in the release run of commit df2bd95)
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - check on release 1.2
   * - ``rawang_dsp.lef``, ``rawang_dsp_pins.csv``
     - no
     - ``cmp`` with the views written again from ``route_15``: identical (LEF MD5 ``5b73f942ae0842d5d36c4ee5c0542293``); ``check-handoff`` passes
   * - ``rawang_dsp.gds``
     - yes
     - MD5 ``9f47e15c831446616a50d0c6f61e6092``, the ECO's own merge, as in ``runs/eco_08.rst``; ``check-handoff-gds`` passes
   * - ``rawang_dsp.v``, ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - yes
     - 58 cells added and 49 removed, and the wires of the 489 nets that the ECO rerouted (``runs/eco_08.rst``)
   * - the four timing models
     - yes
     - ``check-timing-model`` passes on all four: 1,544 arcs in ``func`` and 1,540 in ``shift`` within 2.0 ps of flat timing or pessimistic within the bound; the ``hwdata`` hold arcs are again the most pessimistic (17.5 ps at SS), for the cause given below
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - yes
     - written from the 1.2 layout; not checked on their own

Release 2.0
-----------

Release 2.0, the 1 GHz grade, is laid out from its own RTL (``doc/release_2.0.rst``), and ``make g1000-handoff`` writes its views into ``build/handoff_2.0/`` from the layout that ``signoff/rawang_dsp_g1000.toml`` names. The views of release 1.2 stay as ``make handoff`` writes them. The grade's floorplan copies release 1.0's pins, so the abstract and the pin order are again byte for byte those of release 1.0, and the SoC's floorplan and routing need no change for the faster part. Everything else is new, because the cells, the wires and the clock differ. The timing models and the SDC files carry ``core_clk`` at 1.000 ns, and the bound on a pessimistic model arc is 1% of that period, 10.0 ps. The hand-off also holds the 2.0 RTL as plain source files in ``rtl/``, with their order in ``rtl/files.txt``, since the SoC simulates the grade from its RTL.

.. list-table:: Views of release 2.0 against release 1.2 (``make g1000-handoff CPUS=0-7 THREADS=8`` on the layout of run ``g1000_04`` in the working tree; ``make handoff`` in the release run of commit b483695 wrote the same files, ``runs/release_2.0.rst``)
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - check on release 2.0
   * - ``rawang_dsp.lef``, ``rawang_dsp_pins.csv``
     - no
     - ``cmp`` with the views written again from ``route_15``: identical (LEF MD5 ``5b73f942ae0842d5d36c4ee5c0542293``); ``check-handoff`` passes
   * - ``rawang_dsp.gds``
     - yes
     - MD5 ``54621fcf8ee0f48b90fe74804d1810f3``, as in ``runs/signoff_12.rst``; ``check-handoff-gds`` passes
   * - ``rawang_dsp.v``, ``rawang_dsp_slow.spef``, ``rawang_dsp_fast.spef``
     - yes
     - a new netlist of 48,879 cells from the 2.0 RTL, and its wires
   * - the four timing models
     - yes
     - ``check-timing-model`` passes on all four: 1,544 arcs in ``func`` and 1,540 in ``shift`` within 2.0 ps of flat timing or pessimistic within the bound; the ``hwdata`` hold arcs are the most pessimistic (18.0 ps at SS), for the cause given below
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - yes
     - ``core_clk`` at 1000 ps in ``func``, with the crossings and ``core_rst_n`` bounded at 1000 ps; not checked on their own
   * - ``rtl/``
     - yes
     - release 1.2's RTL with ``g1000/rtl.patch``, as the sign-off's ``rtl`` check proved the netlist against

Releases 1.4 and 2.2
--------------------

Releases 1.4 and 2.2 change the host bridge (``doc/release_1.4.rst``) and are laid out afresh from their RTL with release 1.0's pins. ``make handoff`` writes the 1.4 views into ``build/handoff/`` from ``g900_02`` and the 2.2 views into ``build/handoff_2.2/`` from ``g1000_06``, with the 2.2 RTL in ``rtl/``. The abstract and the pin order are again byte for byte those of release 1.0, so the SoC's floorplan and routing need no change. The GDS, the netlist, both SPEF files, the four timing models and the two SDC files of each release are new, because the cells and wires changed, and the SoC must take them together and time the block again. ``check-handoff-same-abstract`` writes release 1.0's abstract and pin order again from release 1.0's floorplan, whose abstract is byte for byte that of the routed ``route_15`` (LEF MD5 ``5b73f942ae0842d5d36c4ee5c0542293``), so the comparison needs no release 1.0 layout.

.. list-table:: Views of releases 1.4 and 2.2 (``make handoff CPUS=0-7 THREADS=8`` in a clean clone of commit fbfdb20, on the layouts of ``signoff_14``, ``runs/signoff_14.rst``)
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - release 1.4
     - release 2.2
   * - ``rawang_dsp.lef``, ``rawang_dsp_pins.csv``
     - identical to release 1.0's; ``check-handoff`` passes
     - identical to release 1.0's; ``check-handoff`` passes
   * - ``rawang_dsp.gds``
     - MD5 ``efc69b0af04349f016d9f47a70ee5994``; ``check-handoff-gds`` passes
     - MD5 ``34922543e9c97b9d06e8218d1aa7c339``; ``check-handoff-gds`` passes
   * - the four timing models
     - ``check-timing-model`` passes on all four (1,544 arcs in ``func``, 1,540 in ``shift``); most optimistic +0.21 ps, most pessimistic -15.1 ps (``hwdata[8]`` hold at SS)
     - ``check-timing-model`` passes on all four (1,544 and 1,540 arcs); most optimistic +0.14 ps, most pessimistic -12.6 ps (``hwdata[10]`` hold at SS), inside the ``hclk`` bound of 33.3 ps
   * - ``rawang_dsp_func.sdc``, ``rawang_dsp_shift.sdc``
     - ``core_clk`` at 1111 ps in ``func``; not checked on their own
     - ``core_clk`` at 1000 ps in ``func``; not checked on their own

Each bad input of the hand-off checks failed as it must in the same run, for both releases.

Abstract
--------

The abstract closes every layer that the block uses (M1 to M9 and the threshold-voltage implants) over the whole outline, except for the reserved bands on M6 and M7. The manufacturability rules leave 64 of every 256 tracks on these two layers to the SoC's own nets. They are counted on the track grid from the core origin, and the flow keeps them free of all metal inside the block. In the abstract each band is an opening across the whole block, from half a pitch below its first track to half a pitch above its last.

The M6 and M7 pitch is 0.064 um and a new band starts every 16.384 um. The core origin is at (1.35, 1.08) um from the block's southwest corner. M6 is horizontal, its first track at or above the origin is at y = 1.104 um, and its 14 bands run from 1.072 to 5.168 um, from 17.456 to 21.552 um and so on up to 214.064 to 218.160 um. M7 is vertical, its first track at or above the origin is at x = 1.360 um, and its 18 bands run from 1.328 to 5.424 um, from 17.712 to 21.808 um and so on up to 263.472 to 267.568 um. The last M7 band starts at 279.856 um and is cut short by the block's east edge at 283.500 um. We take the band positions from the same routine that placed the routing blockages, so the abstract and the layout cannot disagree.

Signal pins are on M4 (west and east edges) and M5 (south edge). VDD and VSS are pins on the M9 straps, where the SoC's M8 and M9 mesh connects.

Pin order
---------

``rawang_dsp_pins.csv`` is read from the placed pins of the layout. It has one row per pin, with the columns ``edge``, ``order``, ``pin``, ``layer`` and ``position_um``. Pins on the south and north edges are numbered from the west end, and pins on the west and east edges from the south end. The position is the pin's centre along its edge, measured from the block's southwest corner. For example, ``south,1,core_clk,M5,1.932`` is the first pin from the southwest corner. In the current floorplan the south edge carries 128 pins, the west and east edges 130 each and the north edge none. The supply pins are left out, since they are straps inside the outline.

Timing models and parasitics
----------------------------

The parasitics come from one extraction session at each corner, which writes ``rawang_dsp_slow.spef`` or ``rawang_dsp_fast.spef``. ASAP7 has one set of extraction rules, so the two files carry the same values. They are kept as two files so that a flat timing run at the top can name one per corner.

The SoC times the block in the functional mode for its own closure and in the shift mode for its scan chains, which run through the block from ``scan_in`` to ``scan_out``. ``make handoff`` therefore writes one model for each mode at each corner, each in a session of its own (``make handoff-func-slow``, ``handoff-shift-fast`` and so on). A session loads only its own corner's libraries, reads that corner's SPEF and the mode's constraints, and writes the model. With both corners loaded, the fast model would get the slow corner's clock-to-output times, which hides hold misses at the top. The constraints are read from copies of the block's SDC with every ``set_driving_cell`` line left out. The timer would otherwise count the clock port's driving cell into every arc, and hold at the top would then read about 25 ps better than flat timing.

The shift models carry the same arcs as the functional ones, except that ``core_rst_n`` has none, because the shift mode holds it high. ``scan_en`` has no arcs in any model, since both modes hold it by case analysis. Where the SoC times the change of ``scan_en`` between shift and capture, it needs the flat netlist and SPEF.

The models' clock-to-output arcs and the insertion at their clock pins are written without the on-chip variation derates, while their setup and hold arcs already contain them. The SoC must therefore apply the block's 5% early and late derates to the model cell, as our own check does.

The timing model leaves out exceptions given with ``-to`` or ``-through``. In our constraints these are only the clock-to-clock bounds of the host bridge crossing, which lie inside the block. The model's setup arcs of ``core_rst_n`` count from the clock pin like every other arc, so the block's ``set_max_delay -ignore_clock_latency`` bound on that pin is not in the model, and the SoC has to set its own. The SRAM macros have one typical view, so every arc through them is an estimate at both corners.

Constraints
-----------

The SDC of each mode is read in a session with both corners and their parasitics loaded, and written out flat. Port budgets count from the mean clock arrival at the registers, so each port delay in the written file names a reference register (``-reference_pin``). That register is the one whose clock arrival lies nearest the mean at both corners. The writer adds the slow library's name to every ``set_driving_cell``, and we take it out again, so that the driver comes from whichever corner the reader has loaded. The SDC is meant for timing the block itself, with ``rawang_dsp.v`` and a SPEF. At the SoC level the timing models stand in for it.

Running
-------

``make handoff`` first brings the flow up to its GDS, then writes the views and runs ``check-handoff``. On a shared machine the sessions can be held to two cores with ``make handoff CPUS=0-1 THREADS=2``. Views of another layout can be written without running the flow, for example ``make handoff HANDOFF_FLOW= HANDOFF_DEF=build/flow/9_route.def``. ``handoff-gds`` then fails unless the GDS named in the configuration is at least as new as that DEF. A router session is skipped while its inputs are unchanged.

Abstract check
--------------

``make check-handoff`` reads the abstract against the layout's DEF, the flow settings and the netlist. It computes the bands from the DEF's tracks and rows on its own and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - what is compared
   * - obstructed band
     - any obstruction or pin shape on M6 or M7 that reaches into a reserved band
   * - open layer
     - any part of M6 or M7 outside the bands that no obstruction covers
   * - missing pin
     - every bit of every port of the netlist's top module must be a pin with a shape
   * - extra pin
     - every signal pin must be a port of the netlist
   * - supplies
     - the abstract must have a power and a ground pin with shapes
   * - size
     - the abstract's size must equal the DEF's outline

``make check-handoff-bad`` runs the check on ``tests/cases/checks/abstract_bad.lef``, a small abstract that closes the second M6 band and has no pin for ``scan_out[1]``. The target passes only if the check fails and reports both faults.

Timing model check
------------------

``make check-timing-model`` compares each of the four models with flat timing of ``rawang_dsp.v`` and the corner's SPEF (``check-timing-model-func-slow`` and so on for one model). Both sides are timed in OpenSTA, the timer of the sign-off's timing checks, under the same constraints. The model side is a small wrapper netlist with one instance of the model cell, whose ports carry the block's port names, so the same SDC applies to both. For each input and each capturing clock the check takes the worst setup and hold slack for a rising and a falling input. For each output and each launching clock it takes the worst slack at the output's setup and hold for a rising and a falling output. It also reads the earliest and latest insertion of each clock. An arc on one side only, a line that the comparison can't read or a timing session that stops with an error fails the check.

The constraints are the model's own, read the same way on both sides, with three differences from the model session. The ``set_max_delay`` bounds are left out on both sides, since with ``-ignore_clock_latency`` they take the clock tree out of the ``core_rst_n`` paths, while a model arc always counts from the clock pin. The port budgets count from the clock ports rather than from a reference register, since a model has no registers to refer to. OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in the shift mode every register behind one of the 188 clock gates would be left unclocked. The check holds SE at 0 on the gates alone, which reopens their rising arc and leaves the scan flops in shift. The insertion is compared without derates on the flat side, because the model gives it without them.

The comparison takes the model's figure less the flat one. For the checks and the outputs this is a difference in slack, so a positive difference means the model is optimistic. For the insertion it is a difference in latency. Every difference is written to ``build/handoff/checks/MODE-CORNER/differences.csv``, and the largest in each class of arc to ``summary.csv`` beside it.

Bounds
~~~~~~

An arc may be optimistic by at most 2 ps, and an insertion may differ by at most 2 ps either way. The model's own construction leaves about 1.3 ps. The constraints leave the inputs undriven, so every data and clock pin of the model sees a 0 ps transition, which is the first index of each setup and hold table, and those arcs are read exactly apart from the rounding of the written values to 0.01 ps. The clock-to-output tables are read at the SDC's 5 fF load, between two load indices (0.37 and 5.76 fF on ``scan_out[14]`` at SS), where the linear interpolation is off by 0.07 ps at most. The timer also adds the output pin's own capacitance (up to 0.88 fF) to the load, which reads the outputs up to 1.2 ps late. On the SoC's side an error in an arc moves the slack at that port by the same amount. Both clocks carry 8 ps of hold uncertainty, and we allow the model a quarter of it. A model that is optimistic by more would let a real miss at the top through.

A pessimistic arc only costs the SoC margin, so it is bounded by what the SoC can give up: 1% of the period of its clock in the mode, that is 11.1 ps on ``core_clk`` and 33.3 ps on ``hclk`` in ``func``, and 100 ps on both in ``shift``. The bound is needed because the models are written by the router, whose timer treats two inputs of a gate on one net as switching together, while OpenSTA times each input alone, as the library tables were measured. The AHB logic has many such gates. On the path of ``hwdata[17]`` at SS the port buffer drives ``net8542`` (15.95 fF of wire, 2.66 kohm) into both A2 and A3 of three AO32 cells. The two timers agree on the port (0 ps slew, 7.13 fF), on the slew at A2 (107.4 ps falling) and on the effective load of the AO32 (4.49 fF), and they read the same table. The router then takes 18.5 ps off the falling delay for hold and adds 12.7 ps to the rising delay for setup. With the 5% derates the models are therefore 17.6 ps pessimistic in hold and 13.4 ps in setup against OpenSTA, while against the router's own flat timing of the same netlist and SPEF they agree within 1.2 ps on every arc. The stream and scan inputs meet few such gates, and their arcs differ by 1 ps at most. With the router's tied-input allowance turned off, its flat timing of this path agrees with OpenSTA within 0.05 ps, and models written that way agree within 0.5 ps on every ``hclk`` arc at both corners. We keep the router's default because tied inputs really do switch together, and a falling pair turns on two parallel pull-up transistors of the AO32 at once. How much faster that is comes from the router's own estimate, since the ASAP7 libraries have no data for it.

``make check-timing-model-bad`` copies the functional SS model with the hold arc of ``s_axis_tdata[0]`` to ``core_clk`` made 10 ps easier in both its tables (``tests/cases/checks/timing_model_bad.py``) and runs the check on the copy. The target passes only if the check fails on both transitions of that arc and on nothing else. ``make handoff`` runs both targets after the models.

GDS check
---------

The hand-off GDS is the flow's merge of the routed DEF with the layouts of the standard cells. KLayout's DEF reader draws the routing, the pins and the outline with the layer map of the kit's technology file (``asap7.lyt``), and the merge puts each cell's own layout in place of its LEF view. ``make check-handoff-gds`` reads this GDS against the abstract and the DEF that both were written from (``scripts/check_gds.py``), with the layer numbers of the same technology file: pin shapes on datatype 251 and labels on datatype 2 of M4, M5 and M9, and the outline on layer 235. It fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - fault
     - what is compared
   * - name
     - the GDS top cell must be the abstract's macro, ``rawang_dsp``, and so must the abstract's ``FOREIGN`` cell
   * - outline
     - the one box on the outline layer of the top cell must equal the abstract's ``SIZE`` at its ``ORIGIN``, and the top cell's bounding box must equal that box too, so that any shape outside the outline fails
   * - pin shape and layer
     - every rectangle of every pin of the abstract, supply pins included, must lie inside pin shapes of the same metal, and a pin whose label lies on another metal is reported as on the wrong layer
   * - pin label
     - every pin must have a label with its name on the label layer of its metal, lying on one of the pin's rectangles, and every text in the top cell must name a pin
   * - SRAM placement
     - every SRAM that the DEF places must have a reference in the top cell with the same cell, position and orientation, and every SRAM reference must have such a placement
   * - SRAM footprint
     - each footprint must lie inside the outline, and the abstract must obstruct every layer of the SRAM's LEF (M1 to M4) over it

The DEF gives a placed macro's lower-left corner and orientation, while the GDS gives the transformation of the cell's origin, and the check turns one into the other with the macro's size from its LEF. For example, ``g_slice[0].u_row_slice.g_bank[0].u_spad_ram.u_macro`` is placed ``S`` at (27.35, 141.72) um in the DEF, so its reference in the GDS is rotated by 180 degrees with its origin at (44.07, 225.72) um. A check that can't run fails as well: a missing file, a line that can't be read, a pin shape given as a polygon or path, an abstract without pins, a DEF without SRAMs, or a GDS with other than one top cell.

``make check-handoff-gds-bad`` writes a copy of the hand-off GDS with three faults (``tests/cases/checks/gds_bad.py``): the label of ``core_rst_n`` moved 1 um north off its pin, the pin shape and label of ``scan_en`` moved from M5 to M4, and the reference of ``u_control_store.u_cstore_ram_lo.u_macro`` deleted. The target passes only if the check fails with exactly these three faults.

SRAM layouts
------------

The kit has no layout for the SRAMs, so the GDS holds ``fakeram_256x128`` (16.72 by 84.0 um, 16 references, ``g_slice[0..3].u_row_slice.g_bank[0..3].u_spad_ram.u_macro``) and ``fakeram_256x64`` (16.72 by 42.0 um, 2 references, ``u_control_store.u_cstore_ram_hi.u_macro`` and ``u_control_store.u_cstore_ram_lo.u_macro``) as empty cells. The SoC must supply their layouts, each meeting these conditions:

- its top cell has exactly the name above, so that it takes the place of the empty cell when the SoC streams in the block;
- its origin is the lower-left corner of the macro's LEF outline, because the references place the cell by its origin;
- its outline and pins agree with the LEF that the block was placed and routed with (``fakeram_256x128.lef`` and ``fakeram_256x64.lef`` of the ASAP7 platform), with the pins on M4 at the macro's west edge, where the block's wires end;
- it has no metal on M5 or above, since the LEF obstructs only M1 to M4 and the block's wires run over the SRAMs on M5 and up;
- it passes its own DRC and LVS.

An SRAM with a different LEF needs the block placed and routed again, since swapping cells in the GDS can't move the block's wires. Inside the SRAM footprints our checks see only empty cells, so the connections at the SRAM pins are checked in layout only by a DRC and LVS with the SRAM layouts in place.

Results and what was not checked
--------------------------------

On the views of ``route_15`` every check of ``make handoff`` passes, and each bad input fails as it must. The abstract check passes. The GDS check compares 390 pins (388 signal and 2 supply) with 390 labels and finds the 18 SRAM placements of the DEF as 18 references. The four timing models compare with flat timing as follows (model less flat, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - arc class
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - arcs compared
     - 1,544
     - 1,544
     - 1,540
     - 1,540
   * - most optimistic arc (``scan_in[4]`` hold to ``core_clk``)
     - +0.28
     - +0.11
     - +0.28
     - +0.11
   * - input setup and hold to ``core_clk``, most pessimistic
     - -1.00
     - -0.47
     - -1.00
     - -0.47
   * - input setup and hold to ``hclk``, most pessimistic
     - -17.59
     - -11.07
     - -17.59
     - -11.07
   * - clock to output, most pessimistic
     - -1.19
     - -0.58
     - -1.19
     - -0.58
   * - insertion, largest either way
     - 0.09
     - 0.07
     - 0.06
     - 0.07

The release run of ``make handoff`` is recorded in ``runs/release_1.0.rst`` for release 1.0 and in ``runs/release_1.1.rst`` for release 1.1, whose views passed the same checks. The release 1.2 views of the table above come from the release run of commit df2bd95 (``runs/release_1.2.rst``).

The timing-model sessions drop ``set_driving_cell`` and so see input transitions that no driver gives, so their own worst slacks in ``build/handoff/logs/`` are not sign-off figures. The models are compared with flat timing at one operating point only, undriven inputs and the 5 fF output load of the SDC, and other points of their tables are not compared. The router's allowance for tied inputs that switch together, which makes the AHB arcs pessimistic, is its own estimate and has not been compared with a circuit simulation. The SDC views are not checked on their own. The GDS check reads the top cell only, so the cell layouts, the routing and the SRAM contents are not looked at, and pin shapes without a label, the net names on pin shapes and clashes of cell names with the SoC's own cells are not checked.
