Rawang-DSP release 2.1
======================

Release 2.1 is the 1 GHz grade with release 1.3's function: release 2.0 with the host bridge mended around a core reset, so that nothing answered ERROR at a core reset is carried out after it (``doc/release_1.3.rst``, the interface specification, Resets). Every target, the outline, the pins, the pin order and the LEF abstract are release 2.0's.

Release 2.2 replaces release 2.1, with release 1.4's bridge (``doc/release_2.2.rst``).

**Release 2.1 is signed off.** Its layout is run ``g1000_05`` (``runs/g1000_05.rst``), and its first whole sign-off, ``signoff_13``, ended ``SIGNOFF PASS rawang_dsp_g1000: 28 passed`` with every own check passing (``runs/signoff_13.rst``). The release run of commit 648cf10 rebuilt the layout from a clean checkout as the same files and ended ``SIGNOFF PASS rawang_dsp_g1000: 29 passed``, its figures equal to the recorded ones, with every own and hand-off check passing (``runs/release_1.3_2.1.rst``).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - change
   * - function
     - release 1.3's change of the host bridge; nothing else
   * - RTL
     - release 1.3's sources with ``g1000/rtl.patch``, which is unchanged from release 2.0 and touches no bridge file
   * - constraints, flow
     - release 2.0's
   * - bench and model
     - release 1.2's, unchanged, as in release 1.3; the unit benches of the grade's logic as in release 2.0
   * - layout
     - a new run of release 2.0's flow on the 2.1 RTL (``runs/g1000_05.rst``)
   * - sign-off configuration
     - ``signoff/rawang_dsp_g1000.toml``, now on the 2.1 layout

``ID`` keeps ``REVISION`` 0x03, as in release 1.3.

Verification
------------

Release 1.2's bench passes on the 2.1 RTL with 98.9% line and 98.5% branch coverage, and 30 of 30 drawn mutants are caught. The 2.1 RTL is proven equal to release 1.3's through their synthesized netlists, register by register (``make g1000-equiv``), and the sign-off's ``rtl`` check proves the layout's netlist equal to the 2.1 RTL at all 9,276 registers. The host unit bench runs on the bridge that both releases share, with ``core_clk`` up to 1 GHz (``doc/release_1.3.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (``g1000_05``)
     - release 2.0 (``g1000_04``)
   * - setup slack, SS
     - +12.9 ps at 1.000 ns
     - +20.7 ps
   * - hold slack, FF
     - +8.9 ps
     - +6.7 ps
   * - ``core_clk`` insertion, latest sink with the SRAM pins
     - 345.6 ps
     - 337.7 ps
   * - ``core_clk`` skew at the registers / with the SRAM pins
     - 41.8 ps / 67.1 ps
     - 43.5 ps / 67.1 ps
   * - power on the workload (TT)
     - 117.5 mW
     - 117.2 mW
   * - static IR drop
     - 2.39%
     - 2.39%
   * - SLVT share
     - 13.5%
     - 11.7%
   * - placed cells
     - 49,500
     - 48,879

Figures are from ``signoff_13``, and the release run gave the same. The GDS of ``g1000_05`` has MD5 ``6f61c7a1668bef3373e388e3a1013797``. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

Views
-----

``make handoff`` writes the 2.1 views into ``build/handoff_2.1`` from ``g1000_05``, with the 2.1 RTL as plain source files. The LEF abstract and the pin order are byte for byte those of release 1.0 (``doc/handoff.rst``, Releases 1.3 and 2.1).

Open
----

- The worst setup path, the product sum of lane 4, has +12.9 ps, and the latest ``core_clk`` sink is 4.4 ps inside the 350 ps limit. Both are below release 2.0's margins, inside the spread between placements of one RTL that ``runs/g1000_04.rst`` records.
- The flow leaves ``scan_en`` free, and its paths into ``hclk`` registers are the flow's worst at -40.2 ps, although neither sign-off mode has them (review G2).
- Release 1.3's open items stand, and release 2.0's (``doc/release_2.0.rst``).
