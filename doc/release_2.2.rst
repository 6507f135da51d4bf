Rawang-DSP release 2.2
======================

Release 2.2 is the 1 GHz grade with release 1.4's function: release 2.1 with the host bridge's ERROR at a core reset ended by the seventh ``hclk`` edge after the fall again, and nothing answered ERROR carried out after the reset (``doc/release_1.4.rst``, the interface specification, Resets). Every target, the outline, the pins, the pin order and the LEF abstract are release 2.0's. Release 2.2 replaces release 2.1.

**Release 2.2 is signed off.** Its layout is run ``g1000_06`` (``runs/g1000_06.rst``), and its sign-off in ``signoff_14`` ended ``SIGNOFF PASS rawang_dsp_g1000: 28 passed`` with every own check passing, after one ECO fix (``runs/signoff_14.rst``).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - change
   * - function
     - release 1.4's change of the host bridge; nothing else
   * - RTL
     - release 1.4's sources with ``g1000/rtl.patch``, which is unchanged from release 2.0 and touches no bridge file
   * - constraints
     - release 2.0's
   * - flow
     - the host's unnamed gates join the host region in global placement (``host_gates region`` in ``g1000/settings.tcl``); release 2.0's settings otherwise
   * - bench and model
     - release 1.2's, unchanged, as in release 1.4; the unit benches of the grade's logic as in release 2.0
   * - layout
     - a new run on the 2.2 RTL (``runs/g1000_06.rst``)
   * - sign-off configuration
     - ``signoff/rawang_dsp_g1000.toml``, now on the 2.2 layout

``ID`` keeps ``REVISION`` 0x03, as in release 1.4.

Verification
------------

Release 1.2's bench passes on the 2.2 RTL in the sign-off with 98.9% line and 98.5% branch coverage, and 29 of 30 drawn mutants are caught. The 2.2 RTL is proven equal to release 1.4's through their synthesized netlists, register by register (``make g1000-equiv``), and the sign-off's ``rtl`` check proves the layout's netlist equal to the 2.2 RTL. The host unit bench runs on the bridge that both releases share, with ``core_clk`` up to 1 GHz (``doc/release_1.4.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2 (``g1000_06``)
     - release 2.1 (``g1000_05``)
   * - setup slack, SS
     - +28.7 ps at 1.000 ns (product of lane 6)
     - +12.9 ps
   * - hold slack, FF
     - +8.8 ps
     - +8.9 ps
   * - ``core_clk`` insertion, latest sink with the SRAM pins
     - 333.6 ps
     - 345.6 ps
   * - ``core_clk`` skew at the registers / with the SRAM pins
     - 44.9 ps / 59.0 ps
     - 41.8 ps / 67.1 ps
   * - power on the workload (TT)
     - 117.5 mW
     - 117.5 mW
   * - static IR drop
     - 2.39%
     - 2.39%
   * - SLVT share
     - 12.4%
     - 13.5%
   * - placed cells
     - 49,468
     - 49,500

Figures are from ``signoff_14``, on the layout after the ECO stage moved one upper clock net back onto the clock layers (``runs/signoff_14.rst``). The GDS of ``g1000_06`` has MD5 ``34922543e9c97b9d06e8218d1aa7c339``. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. The one surviving mutant is the same as in release 1.4 and is caught by the host unit bench.

Views
-----

``make handoff`` writes the 2.2 views into ``build/handoff_2.2`` from ``g1000_06``, with the 2.2 RTL as plain source files. The LEF abstract and the pin order are byte for byte those of release 1.0 (``doc/handoff.rst``, Releases 1.4 and 2.2).

Open
----

- The placement is sensitive at the spine mouths: the first run of the 2.2 RTL left shorts at slice 2's south spine, and the grade keeps the host's gates in the host column by another means than release 1.4 (``runs/g1000_06.rst``).
- The flow leaves ``scan_en`` free, and its paths into ``hclk`` registers are repaired although neither sign-off mode has them (review G2).
- Release 2.1's layout and records stay at commit b0abdb9 (``runs/release_1.3_2.1.rst``).
- Release 1.4's open items stand, and release 2.0's (``doc/release_2.0.rst``).
