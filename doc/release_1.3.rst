Rawang-DSP release 1.3
======================

Release 1.3 is the 900 MHz grade with the host bridge mended around a core reset. In releases 1.0 to 1.2, and in release 2.0, a host write answered ERROR at a short core reset could be carried out after the reset. From release 1.3 on, the core side of the bridge decides the outcome of every access that reaches it, and nothing answered ERROR is carried out after a core reset (the interface specification, Resets). Release 2.1 carries the same change at 1 GHz (``doc/release_2.1.rst``).

Release 1.4 replaces release 1.3. Its bridge ends the ERROR to an access in flight at a core reset by the seventh ``hclk`` edge after the fall, where release 1.3 ended it on the eighth, or the ninth with ``core_clk`` at 1.5 times ``hclk`` (``doc/release_1.4.rst``).

The layout is laid out afresh from the 1.3 RTL, in release 1.0's outline and with release 1.0's pins, instead of as a fourth ECO on the routed release 1.2 layout. The ECO stages of releases 1.1 and 1.2 are no longer part of the build.

**Release 1.3 is signed off.** Its layout is run ``g900_01`` (``runs/g900_01.rst``), and its first whole sign-off, ``signoff_13``, ended ``SIGNOFF PASS rawang_dsp_g900: 28 passed`` with every own check passing (``runs/signoff_13.rst``). The release run of commit 648cf10 rebuilt the layout from a clean checkout as the same files and ended ``SIGNOFF PASS rawang_dsp_g900: 29 passed``, its figures equal to the recorded ones, with every own and hand-off check passing (``runs/release_1.3_2.1.rst``).

The bridge
----------

An access that needs the core goes from the AHB slave on ``hclk`` to the core through a four-phase request and acknowledge handshake. The core reset reaches the two sides through separate synchronizers, so for two or three ``hclk`` cycles after ``core_rst_n`` falls the ``hclk`` side can still raise a request while the core is already in reset. The ``hclk`` side therefore never gives up on a request, and the core side answers it. While ``core_rst`` is high, the core side's acknowledge follows the request with an error response, so a request seen in reset is answered ERROR and never taken. An access that the core had taken and not answered when the reset came is answered the same way. An acknowledge that was already up at the reset keeps its response, so a read that the core answered before its reset keeps its data. After the reset the acknowledge stays up until the request falls, so only a request raised after the answer is taken. The ``hclk`` side still answers a new access at once with ERROR while it sees the core reset, without sending it. For example, with the pin low for 4.5 ns and the address phase of a register write 2.2 ns after the fall, the write is answered ERROR with the register untouched, or, if the request reaches the core only after the reset, carried out and answered OKAY.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - change
   * - function
     - no access answered ERROR at a core reset is carried out after it; an access in flight at the fall is answered by the core side, at most twelve ``hclk`` edges after the fall, where release 1.2 answered it by the fifth; the short wait of four ``hclk`` cycles follows only ``hresetn``. Ports, registers and ``ID`` are release 1.2's.
   * - RTL (``g900/rtl.patch`` over release 1.2)
     - ``host_bridge`` alone: the core side's acknowledge follows the request in reset with an error response, the ``armed`` register and the ``hclk`` side's abort are gone
   * - clock range
     - stated in the interface specification: ``hclk`` up to 300 MHz, ``core_clk`` up to 900 MHz and at least 1.5 times ``hclk``
   * - bench and model
     - release 1.2's bench, model and cases, unchanged; the host unit bench judges every access around a core reset over the clock range (``tests/unit/host/NOTES.txt``)
   * - layout
     - a new run from the RTL with release 1.0's flow, outline and pins (``runs/g900_01.rst``); the LEF abstract and the pin order are byte for byte release 1.0's
   * - sign-off configuration
     - ``signoff/rawang_dsp_g900.toml`` with the locked limits of the 900 MHz grade

``ID`` keeps ``REVISION`` 0x03, because release 1.2's testbench, which release 1.3 keeps unchanged, checks that value. Software therefore can't tell release 1.3 from release 1.2 by ``ID``.

Verification
------------

Release 1.2's bench passes on the 1.3 RTL with 98.9% line and 98.5% branch coverage, and 30 of 30 drawn mutants are caught. Its ``reset_pulse`` and ``reset_core`` runs check accesses across core resets at the top level.

The host unit bench (``make unit`` in Verilator, ``make unit-sim`` in the project's simulator in four states) places a register write, a ``CTRL`` START and a quarter-3 commit with the address phase at 64 phases of the first ``hclk`` period after the fall and 4 before it, with the pin low at the minimum and at five longer lengths, and fails when a write answered ERROR is carried out after the core's last edge before the reset. It runs with ``core_clk`` at 450, 600, 911 and 1,000 MHz against ``hclk`` at 300 MHz, and at 1,000 MHz against 100 MHz. All runs pass on the 1.3 RTL. On release 1.2's bridge the same run fails, with up to 32 of 68 phases of each kind of write carried out after the reset at the shortest pulse at 911 MHz, and ``make unit-host-bad`` keeps that failure in CI. The unit bench's planted faults are listed in its notes.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (``g900_01``)
     - release 1.2 (``eco_08``)
   * - setup slack, SS
     - +20.7 ps at 1.111 ns
     - +31.0 ps
   * - hold slack, FF
     - +8.6 ps
     - +5.4 ps
   * - ``core_clk`` insertion, latest sink with the SRAM pins
     - 337.2 ps
     - 338.5 ps
   * - ``core_clk`` skew at the registers / with the SRAM pins
     - 35.1 ps / 75.5 ps
     - 42.4 ps / 72.2 ps
   * - power on the workload (TT)
     - 110.8 mW
     - 110.6 mW
   * - static IR drop
     - 2.24%
     - 2.24%
   * - SLVT share
     - 8.9%
     - 9.8%
   * - placed cells
     - 45,222
     - 45,120

Figures are from ``signoff_13``, and the release run gave the same. The GDS of ``g900_01`` has MD5 ``0e54abb86e836aaf65ec62e32ef8e76d``. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

Views
-----

``make handoff`` writes the 1.3 views into ``build/handoff`` from ``g900_01``. The LEF abstract and the pin order are byte for byte those of release 1.0, so the SoC's floorplan and routing need no change. Everything else is new, and the SoC must take it together and time the block again (``doc/handoff.rst``, Releases 1.3 and 2.1).

Open
----

- ``ID`` reads as in release 1.2 (above).
- The worst setup path is the performance counter's carry at +20.7 ps, less than release 1.2's +31.0 ps on the ECO layout, and the skew with the SRAM pins is 75.5 ps against the 80 ps limit.
- The flow leaves ``scan_en`` free, so its paths into ``hclk`` registers are repaired although neither sign-off mode has them (review G2).
- The release 1.0 to 1.2 layouts and their ECO stages are not rebuilt at this commit. The release run of commit b483695 rebuilt them as their recorded files (``runs/release_2.0.rst``).
- Release 1.2's other gaps stand (``doc/release_1.2.rst``).
