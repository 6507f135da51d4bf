Rawang-DSP release 1.4
======================

Release 1.4 is the 900 MHz grade with the host bridge's answer at a core reset back within the bound that the interface specification gave before release 1.3. An access in flight when ``core_rst_n`` falls that is answered ERROR has its response ended by the seventh ``hclk`` edge after the fall, and no access answered ERROR is carried out after the reset (the interface specification, Resets). Release 2.2 carries the same bridge at 1 GHz (``doc/release_2.2.rst``). Release 1.4 replaces release 1.3.

**Release 1.4 is signed off.** Its layout is run ``g900_02`` (``runs/g900_02.rst``), and its first whole sign-off, ``signoff_14``, ended ``SIGNOFF PASS rawang_dsp_g900: 28 passed`` with every own check passing (``runs/signoff_14.rst``).

The bridge
----------

An access that needs the core goes from the AHB slave on ``hclk`` to the core through a four-phase request and acknowledge handshake. The core reset reaches the two sides through separate synchronizers, so the two sides learn of it at different times. The ``hclk`` side sees it as ``core_down`` from the second or third ``hclk`` edge after the fall. At the next edge it ends a request that has no acknowledge with ERROR, and it raises no request while ``core_down`` is high. An access whose acknowledge arrived no later than ``core_down`` keeps its own response. That fixes the time of the answer to the ``hclk`` side's own view of the reset, so the ERROR ends by the seventh edge for every clock ratio that the Ports table allows.

The core side must then never carry out an access that the ``hclk`` side has ended. After a core reset it takes no request until it has seen ``core_down`` itself, through a two-flop synchronizer on ``core_clk``, and after that, at a later edge, the request line low. Since the ``hclk`` side raises no request while ``core_down`` is high, a request seen after that is a new one. A reset short enough to end before ``core_down`` arrives still waits for it. For example, at 911 MHz with the pin low for 4.5 ns and the address phase of a register write on the first ``hclk`` edge after the fall, the request goes up on the second edge together with ``core_down``, the bridge ends it on the third, the ERROR response ends on the sixth, and the core side, which may have left reset before ``core_down`` reached it, never takes the request.

Two promises of release 1.3 give way to the bound. An access that the core answers in the two ``core_clk`` cycles between the fall and its reset may now be answered ERROR, and one answered at least one ``hclk`` period before the fall keeps its own response. ``hclk`` must also run during every core reset, power-up included, since the core side waits for ``core_down``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - change
   * - function
     - an access in flight at a core reset and answered ERROR ends by the seventh ``hclk`` edge after the fall (release 1.3: the eighth, or the ninth with ``core_clk`` at 1.5 times ``hclk``); nothing answered ERROR is carried out after the reset; the short wait of four ``hclk`` cycles follows an access ended by a core reset again. Ports, registers and ``ID`` are release 1.2's.
   * - RTL (``g900/rtl.patch`` over release 1.2)
     - ``host_bridge`` alone: release 1.2's abort on ``core_down``, and on the core side a synchronizer of ``core_down`` and the ``down_seen`` register, which arms the core side only after ``core_down`` and then the request line low
   * - bench
     - release 1.2's bench, model and cases, unchanged; the host unit bench checks the seventh-edge bound and the answers that the specification now states (``tests/unit/host/NOTES.txt``)
   * - flow
     - the host's unnamed gates are moved into the host column after global placement (``host_gates move``); release 1.0's settings otherwise
   * - layout
     - a new run from the RTL with release 1.0's outline and pins (``runs/g900_02.rst``); the LEF abstract and the pin order are byte for byte release 1.0's
   * - sign-off configuration
     - ``signoff/rawang_dsp_g900.toml``, unchanged apart from its comment

``ID`` keeps ``REVISION`` 0x03, because release 1.2's testbench, which release 1.4 keeps unchanged, checks that value.

Verification
------------

Release 1.2's bench passes on the 1.4 RTL in the sign-off with 98.9% line and 98.5% branch coverage, and 29 of 30 drawn mutants are caught. Its ``reset_pulse`` and ``reset_core`` runs check accesses across core resets at the top level.

The host unit bench (``make unit`` in Verilator, ``make unit-sim`` in the project's simulator in four states) places a register write, a ``CTRL`` START and a quarter-3 commit with the address phase at 64 phases of the first ``hclk`` period after the fall and 4 before it, at six pin lengths, and sweeps the fall across slow accesses, traffic and reads in its ``core_reset`` and ``read_reset`` runs. Every access whose address phase is no later than the fifth ``hclk`` edge after the fall and that ends ERROR must end by the seventh edge, and every access must be answered as the specification says. It runs with ``core_clk`` at 450, 600, 911 and 1,000 MHz against ``hclk`` at 300 MHz, and at 1,000 MHz against 100 MHz. All 22 Verilator runs and 21 four-state runs pass on the 1.4 RTL, with the latest end on the seventh edge, for accesses addressed on the fifth. On release 1.3's bridge every ``reset_window``, ``core_reset`` and ``read_reset`` run fails, with ERROR ending on the eighth or ninth edge, and ``make unit-host-bound-bad`` keeps that failure in CI. On release 1.2's bridge ``reset_window`` still fails on writes carried out after the reset (``make unit-host-bad``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (``g900_02``)
     - release 1.3 (``g900_01``)
   * - setup slack, SS
     - +53.9 ps at 1.111 ns (``m_axis_tready`` into stream-out)
     - +20.7 ps
   * - hold slack, FF
     - +7.8 ps
     - +8.6 ps
   * - ``core_clk`` insertion, latest sink with the SRAM pins
     - 326.8 ps
     - 337.2 ps
   * - ``core_clk`` skew at the registers / with the SRAM pins
     - 35.8 ps / 57.4 ps
     - 35.1 ps / 75.5 ps
   * - clock slew
     - 34.8 ps
     - 35.6 ps
   * - power on the workload (TT)
     - 110.6 mW
     - 110.8 mW
   * - static IR drop, VDD / VSS
     - 2.24% / 1.71%
     - 2.24% / 1.71%
   * - SLVT share
     - 9.7%
     - 8.9%
   * - placed cells
     - 45,127
     - 45,222

Figures are from ``signoff_14``. The GDS of ``g900_02`` has MD5 ``efc69b0af04349f016d9f47a70ee5994``. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. Of the 30 drawn mutants one survived the top-level bench: the output of the new ``core_down`` synchronizer on ``core_clk`` stuck at 1. The host unit bench catches it in six runs (``tests/unit/host/NOTES.txt``).

Views
-----

``make handoff`` writes the 1.4 views into ``build/handoff`` from ``g900_02``. The LEF abstract and the pin order are byte for byte those of release 1.0, so the SoC's floorplan and routing need no change. Everything else is new, and the SoC must take it together and time the block again (``doc/handoff.rst``, Releases 1.4 and 2.2).

Open
----

- ``ID`` reads as in release 1.2 (above).
- ``hclk`` must run during every core reset. After a core reset that the ``hclk`` side did not see, every core access waits until the next core reset that it sees.
- An access that the core answers in the two ``core_clk`` cycles between the fall and its reset may be answered ERROR, where release 1.3 gave it its own response.
- The placement is sensitive at the spine mouths, and the two grades keep the host's gates in the host column by two means (``runs/g900_02.rst``).
- The flow leaves ``scan_en`` free, so its paths into ``hclk`` registers are repaired although neither sign-off mode has them (review G2).
- Release 1.3's layout and records stay at commit b0abdb9 (``runs/release_1.3_2.1.rst``), and the release 1.0 to 1.2 layouts and their ECO stages at commit b483695 (``runs/release_2.0.rst``).
- Release 1.2's other gaps stand (``doc/release_1.2.rst``).
