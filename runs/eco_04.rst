eco_04: trials to cut the nets that the ECO's route moves
=========================================================

The release 1.1 layout ``eco_03`` misses one of the ECO's own goals: the sign-off counts 3,101 nets rerouted (``runs/signoff_09.rst``) against a bound of 1,100 that was set before the route (``runs/eco_02.rst``). These trials looked for the cause and for a route or placement that stays within the bound. None did, so ``eco_03`` stays the layout of release 1.1 and the goal stays on the pending list. No trial changed the committed flow; the scripts of trials ``eco_04f`` and ``eco_04g`` are kept, as a patch against commit 3f8f297 that is not applied, in ``runs/eco_04.patch``.

How the count is made
---------------------

``scripts/route_changes.py`` compares the ``NETS`` section of two DEF files: a net counts as changed when the set of its routing statements differs, and nets found in only one file count as added or removed. On ``eco_03``'s ``final.def`` against route_15's it gives 2,800 changed, 269 added and 32 removed nets, 3,101 in all, which is the sign-off's figure, so the sign-off counts the same three groups. The script stops on a DEF without a complete ``NETS`` section (``tests/cases/checks/route_changes_truncated.def``, exit 1).

Of ``eco_03``'s 3,101, 301 are the added and removed nets and 281 are nets of release 1.0 whose pins the edit changed. The other 2,519 are nets that the edit does not touch: 2,377 of them are moved by the route of the touched nets; the clear stage then changes the wiring of 459 nets again and the repair stage of 156, which adds 43 and 99 nets to those that differ from release 1.0 (counts between the stages' databases, written out as DEF). To meet the bound, with the added, removed and touched nets as they are, no more than 518 untouched nets could move in all stages together; the clear and repair stages alone took 142 of those in ``eco_03``.

Where the moved wires lie
-------------------------

Counted by ``scripts/route_changes.py ... --touched build/eco/touched.txt --bins 8`` on ``eco_03``, the routing statements of the untouched nets that changed start mostly at x = 64 to 88 um (29,619 of 57,163) and x = 136 to 144 um (9,408), and 51,842 of them at y = 72 to 136 um. That is the logic band between the SRAM rows, beside the pin edges of banks 1 and 3 of slices 0 and 1 (x = 74.1 and 137.8 um), where the wires into the SRAM pins come down to the pins. The M5 supply straps stand every 5.4 um across the whole die, so a strap alone does not explain why the moves gather here, as ``runs/eco_03.rst`` had supposed. 133 of the 251 new cells stand at x = 64 to 96 um, since the register block's logic lies there. The markers that the route leaves lie at x = 77.2 to 77.7 um in that band, beside the strap pair at x = 77.19 and 77.38 um.

Trials
------

Each trial ran the route stage of ``eco_03`` (or, for ``eco_04f``, ``eco_04g`` and ``eco_04h``, the ECO from its netlist or placement stage) on eight threads in a scratch folder, beside other runs, so their times are not compared. The figure is the count of changed nets of release 1.0 after the route stage, by ``scripts/route_changes.py`` against route_15's ``final.def``; the 251 added and 32 removed nets come on top in each.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 10 16

   * - run
     - change to the route stage of ``eco_03``
     - changed nets
     - markers after it
     - outcome
   * - eco_03
     - none (the committed flow)
     - 2,658
     - 1
     - release 1.1 layout
   * - eco_04a
     - every untouched net set dont_touch through the detailed route
     - 2,765
     - 1
     - the router moved them all the same
   * - eco_04b
     - every untouched net given to ``detailed_route -first_nets``, which routes them first and has them give way last
     - 1,785
     - 2
     - fewer, far over the bound
   * - eco_04c
     - detailed route stopped after its first iteration, its markers then mended in place
     - 2,026
     - 57
     - the first iteration alone moves most of them
   * - eco_04d
     - a net that only gained pins keeps its wires and gets a branch; only the 49 scan hop nets that lost a pin are routed again as a whole
     - 2,471
     - 4
     - little gain: the new nets, not the old ones, do the moving
   * - eco_04e
     - ``eco_04d`` with the untouched nets as first nets
     - 2,057
     - 2
     - as ``eco_04b``
   * - eco_04f
     - ``eco_04d``, and each new flop put into the scan hop that costs the least wire (its detour, the half perimeter of a release 1.0 hop net that is routed again, and 20 um for each neighbour on another leaf net), with the hops beside a placed new flop open to the next ones so that flops far from a chain join it as a group
     - 2,359
     - 4
     - 522 touched nets in place of 532, 21 routed again whole in place of 49; far over the bound
   * - eco_04g
     - ``eco_04f``, then each moved untouched net given back its release 1.0 wire (kept aside before the route); where a marker followed, the touched net was routed again, for up to four rounds
     - stopped
     - 1,935, then 3,136
     - diverged: the first round gave 1,797 nets back and 487 touched nets had to be routed again, the second gave 2,240 back

   * - eco_04h
     - ``eco_03`` with the new cells kept out of the band x = 64 to 96 um, y = 85.1 to 141.7 um while they are legalized
     - 3,150
     - 83
     - worse: the new wires still cross the band, and now longer

``eco_04c`` shows that the moves come in the first iteration of the detailed route, in which the router lays the new wires and makes way for them. ``eco_04g`` shows that the moves are needed: given their old wires back, the moved nets meet the new wires in 1,935 markers, and routing the new wires again moves more nets than before. With this router, the new wiring in the crowded band beside the SRAM pin edges costs four to five moved neighbours for each touched net, where the bound allowed about one.

Outcome
-------

- ``eco_03`` stays the release 1.1 layout, and ``rawang_dsp-eco:goals:nets_rerouted`` stays pending with its figure (3,101 of at most 1,100) and this cause. The bound itself stays as it was set before the route.
- ``eco_04f``'s choice of scan hops is kept in ``runs/eco_04.patch`` and not in the flow: it cut the rerouted count by about 300 but would change the layout that ``signoff_09`` and the release run judge.
- ``eco_04h`` shows that moving the new cells out of the band does not help, since their wires still cross it between the lanes on the east and the register block and host bridge on the west. Not tried: a patch that needs fewer new nets across the band (for example, the flags and their read-back kept beside the lanes, with one serial path to the register block), which changes the RTL patch and the interface timing of ``SAT_FLAGS``.
