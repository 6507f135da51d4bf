Rawang-DSP interface specification
==================================

Rawang-DSP is seen from outside through three interfaces: a 128-bit AXI4-Stream input on ``core_clk``, a 128-bit AXI4-Stream output on ``core_clk``, and a 32-bit AHB-Lite slave on ``hclk``. The host loads control words and configuration over AHB, starts the sequencer, and the cluster then moves samples from the input stream through the scratchpad, the very wide registers (VWRs) and the SIMD datapath to the output stream. This document gives everything that a testbench needs to check the block from its ports: the ports, the register map, the control-word format, the arithmetic, the timing that software can see, and the outcome wherever two requests meet on one resource.

The top module has one parameter, ``LANES``, which is 8 or 4. Figures below are for 8 lanes unless a lane count is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - cluster clock, up to 900 MHz (releases 1.x) or 1 GHz (releases 2.x), and at least 1.5 times the ``hclk`` frequency
   * - ``core_rst_n``
     - in
     - async
     - active-low reset of the ``core_clk`` domain
   * - ``s_axis_tdata[127:0]``
     - in
     - ``core_clk``
     - input samples, eight 16-bit lanes, lane 0 in bits [15:0]
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - ``core_clk``
     - AXI4-Stream handshake
   * - ``m_axis_tdata[127:0]``
     - out
     - ``core_clk``
     - output samples
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - ``core_clk``
     - AXI4-Stream handshake
   * - ``hclk``
     - in
     -
     - AHB clock, up to 300 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - active-low AHB reset, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[16:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - per chain
     - scan shift enable and chain inputs; held at 0 in functional use
   * - ``scan_out[15:0]``
     - out
     - per chain
     - chain outputs; 0 in the RTL, driven by the chains after scan insertion

The stream ports follow AXI4-Stream: a beat transfers on a rising ``core_clk`` edge where both valid and ready are high. There is no ``tlast``. ``m_axis_tdata`` is only meaningful while ``m_axis_tvalid`` is high.

Memories and addressing
-----------------------

The scratchpad holds 1,024 rows of 512 bits. A row is four 128-bit words, and word ``w`` of a row is bits ``[128w+127:128w]``. Within a word, 16-bit lane ``k`` is bits ``[16k+15:16k]``. The same word and lane numbering applies to the VWRs, the stream beats and the datapath.

There are four VWRs (0 to 3) of 512 bits. A datapath access names one 128-bit word of one VWR with a 4-bit word address ``{vwr[1:0], word[1:0]}``, so the 16 words of the four VWRs form one address space (word address 5 is VWR 1, word 1).

The control store holds 256 control words of 128 bits. Word 0 follows word 255 in sequence, also when a loop that ends on word 255 is left.

Host address map
----------------

The AHB slave decodes a 128 KB window. Only 32-bit (``hsize`` = 2), word-aligned transfers are supported.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - byte address
     - contents
   * - 0x0_0000 to 0x0_0FFF
     - registers (table below)
   * - 0x0_1000 to 0x0_1FFF
     - control store: word ``i`` at 0x1000 + 16i; quarter ``q`` = ``haddr[3:2]`` holds bits ``[32q+31:32q]``
   * - 0x0_2000 to 0x0_FFFF
     - unmapped
   * - 0x1_0000 to 0x1_FFFF
     - scratchpad: row ``r`` at 0x10000 + 64r; word ``w`` = ``haddr[5:4]``; quarter ``q`` = ``haddr[3:2]`` holds row bits ``[128w+32q+31:128w+32q]``

Registers
---------

All registers are 32 bits wide and live in the ``core_clk`` domain. Unused bits read as 0. Offsets not listed read as 0 and ignore writes, with an OKAY response. Registers marked "config" can be written only while the sequencer is halted. A write to them while it runs gets an ERROR response and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - see text
     - ``{8'h52, 8'h44, REVISION, LANES[7:0]}``, 0x5244_0308 for 8 lanes from release 1.2 on; ``REVISION`` is given for each release under Revisions
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 START, bit 1 HALT, bit 2 STEP, bit 3 RESUME; reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1E
     - bit 0 RUNNING, bit 1 HALTED (the inverse of RUNNING), bit 2 DRAINED (halted and no issued word still in the pipeline), bit 3 IN_EMPTY (``IN_COUNT`` is 0), bit 4 OUT_FULL (``OUT_COUNT`` equals ``OUT_LEN``, so it is set while the output ring is disabled)
   * - 0x00C
     - ``START_PC``
     - config
     - 0
     - [7:0] first control word for START
   * - 0x010
     - ``PC``
     - RO
     - 0
     - [7:0] while halted, the address of the next control word to issue
   * - 0x020
     - ``IN_BASE``
     - config
     - 0
     - [9:0] first row of the input ring
   * - 0x024
     - ``IN_LEN``
     - config
     - 0
     - [10:0] rows in the input ring, 1 to 1,024; 0 disables the ring
   * - 0x028
     - ``IN_HIST``
     - config
     - 0
     - [10:0] history depth, popped rows kept, the row popped last included; less than ``IN_LEN``
   * - 0x02C
     - ``IN_COUNT``
     - RO
     - 0
     - [10:0] full rows in the input ring not yet popped
   * - 0x030
     - ``OUT_BASE``
     - config
     - 0
     - [9:0] first row of the output ring
   * - 0x034
     - ``OUT_LEN``
     - config
     - 0
     - [10:0] rows in the output ring, 1 to 1,024; 0 disables the ring
   * - 0x038
     - ``OUT_COUNT``
     - RO
     - 0
     - [10:0] rows pushed and not yet read out by the output stream
   * - 0x040 + 16n
     - ``AGU_BASE[n]``
     - config
     - 0
     - [9:0] base row of address generator ``n`` (0 to 3)
   * - 0x044 + 16n
     - ``AGU_STRIDE[n]``
     - config
     - 0
     - [9:0] step added to the offset; must be less than ``AGU_LEN``
   * - 0x048 + 16n
     - ``AGU_LEN[n]``
     - config
     - 0
     - [10:0] modulus of the offset, 1 to 1,024; 0 acts as 1,024
   * - 0x04C + 16n
     - ``AGU_OFFSET[n]``
     - config
     - 0
     - [9:0] current offset; must be less than ``AGU_LEN``
   * - 0x080
     - ``PERF_CYCLES``
     - RO
     - 0
     - cycles with RUNNING set
   * - 0x084
     - ``PERF_SIMD``
     - RO
     - 0
     - SIMD operations issued (operation field not NOP)
   * - 0x088
     - ``PERF_WORDS``
     - RO
     - 0
     - control words issued
   * - 0x08C
     - ``PERF_STALL_VWR``
     - RO
     - 0
     - cycles held by the VWR interlocks
   * - 0x090
     - ``PERF_STALL_SPLIT``
     - RO
     - 0
     - extra issue cycles of split words
   * - 0x094
     - ``PERF_STALL_IN``
     - RO
     - 0
     - cycles held by an empty input ring
   * - 0x098
     - ``PERF_STALL_OUT``
     - RO
     - 0
     - cycles held by a full output ring
   * - 0x09C
     - ``PERF_CLEAR``
     - WO
     - 0
     - any write clears the seven counters
   * - 0x0A0
     - ``SAT_FLAGS``
     - W1C
     - 0
     - [7:0] write-back clamped in lane ``i``, [15:8] accumulator saturated in lane ``i``; sticky (release 1.1)
   * - 0x0C0 + 4n
     - ``SREG[n]``
     - config
     - 0
     - [15:0] scalar register ``n`` (0 to 15)

The counters are 32 bits and wrap. START also clears them. A cycle in which the word at issue is held counts under exactly one cause, in the order of the table (VWR, split, input ring, output ring), and not under PERF_CYCLES alone.

Register window decode
~~~~~~~~~~~~~~~~~~~~~~

A transfer that reaches the register window has ``haddr[16:12]`` = 0, ``hsize`` = 2 and ``haddr[1:0]`` = 0 (any other size or alignment gets ERROR, as under Host accesses). Its offset is ``haddr[11:0]``, and the decode uses every bit of it:

- An offset is *listed* when it equals one offset of the register table exactly. Every listed offset lies from 0x000 to 0x0FF, so no offset with ``haddr[11:8]`` other than 0 is listed, and no register is seen at more than one offset.
- All other offsets of the window are *unlisted*: 0x014 to 0x01C, 0x03C, 0x0A4 to 0x0BC, and the whole of 0x100 to 0xFFF. A read at an unlisted offset returns 0 and a write there changes nothing: no register, flag, counter or pulse (START, HALT, STEP, RESUME, the ring restarts, a scalar register or address generator load, the counter clear, a flag clear). Both get OKAY, whatever the state of the sequencer; a write at an unlisted offset while the sequencer runs is not an ERROR.
- At a listed offset, a read returns the register (0 for the write-only ``CTRL`` and ``PERF_CLEAR``), and a write acts as the table says: a read-only register ignores it with OKAY; a config register takes it while the sequencer is halted, and answers it with ERROR and no effect while it runs; ``CTRL``, ``PERF_CLEAR`` and ``SAT_FLAGS`` act on it in either state with OKAY.

Releases 1.0 and 1.1 decoded ``haddr[11:8]`` for reads but only in part for writes. A write at offset ``0x100k + r`` (``k`` from 1 to 15) acted as a write at ``r`` when ``r`` was ``CTRL``, ``START_PC``, ``IN_BASE``, ``IN_LEN``, ``IN_HIST``, ``OUT_BASE``, ``OUT_LEN`` or ``PERF_CLEAR``, and the six config registers among them took it with OKAY even while the sequencer ran. At the other offsets from 0x100 to 0xFFF a write had no effect, and every read returned 0. Release 1.2 decodes the window as above.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - release
     - ``REVISION``
     - change seen at the ports
   * - 1.0
     - 0x01
     - first release
   * - 1.1
     - 0x02
     - ``SAT_FLAGS`` at 0x0A0
   * - 1.2
     - 0x03
     - offsets 0x100 to 0xFFF are unlisted: they read 0 and ignore writes with OKAY (Register window decode)
   * - 2.0
     - 0x03
     - none: release 1.2's function with ``core_clk`` at up to 1 GHz (the 1 GHz speed grade), so ``ID`` reads as in release 1.2; AHB wait states follow the faster crossing
   * - 1.3, 2.1
     - 0x03
     - a core access answered ERROR at a core reset is never carried out after the reset, and one in flight is answered by the core side (Resets); the register map is release 1.2's, and ``ID`` reads as in release 1.2
   * - 1.4, 2.2
     - 0x03
     - a core access answered ERROR at a core reset is never carried out after the reset, and its response ends by the seventh ``hclk`` edge after the pin falls (Resets); the register map is release 1.2's, and ``ID`` reads as in release 1.2

Sequencer control
-----------------

The sequencer is halted after reset. A write to ``CTRL`` acts on the bits that are 1, in this order:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - action
   * - START
     - while halted: clear the loop state and the performance counters, and run from ``START_PC``. Ignored while running.
   * - RESUME
     - while halted: run from ``PC``, loop state kept. Ignored while running.
   * - STEP
     - while halted: issue exactly one control word from ``PC`` (all its issue cycles, and it may stall first), then halt again. Ignored while running.
   * - HALT
     - while running: stop before the next control word that has not started to issue. A word that has issued some of its split cycles finishes them first. A split word that pops the input ring checks the ring only in its last issue cycle, so a HALT that reaches the core after the word's first issue cycle waits while the ring is empty. A word held by a stall is not issued and becomes ``PC``.

RUNNING rises in the cycle after the START (or RESUME) write reaches the core, and the first word can issue in the third running cycle, after two fetch cycles. A HALT word issues with its row transfer and SIMD operation, and its issue cycle is the last running cycle. Between the two, every running cycle is an issue cycle of a word, a held cycle under one stall cause, or one of the two bubble cycles of a jump, so for a program that runs from START to a HALT word ``PERF_CYCLES`` = 2 + ``PERF_WORDS`` + the four stall counters + 2 for each jump taken. STEP sets RUNNING for its two fetch cycles, the held cycles and the issue cycles of its word. After a CTRL HALT written while running, the last running cycle is the one in which the HALT reaches the core, or the last issue cycle of a split word that had started by then.

After a HALT word the sequencer is halted with ``PC`` at the next address, as a control word that followed it would see it (a loop end in the HALT word is applied). Words already issued complete the pipeline whatever the sequencer does next. STATUS.DRAINED rises at most seven cycles after the last issue.

Control-word format
-------------------

A control word has four parts: a row transfer, a SIMD operation, a scalar operation and a control-flow operation. All four issue together. Bits marked reserved must be 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``rt_op``
     - row transfer: 0 none, 1 load (scratchpad row into a VWR), 2 store (VWR into a scratchpad row), 3 reserved
   * - [3:2]
     - ``rt_vwr``
     - the VWR that is loaded or stored
   * - [5:4]
     - ``rt_src``
     - row address: 0 ``rt_row``; 1 address generator ``rt_agu``; 2 ``SREG[rt_sreg] + rt_row``; 3 ring (a load pops the input ring, a store pushes the output ring)
   * - [7:6]
     - ``rt_agu``
     - address generator for ``rt_src`` = 1
   * - [11:8]
     - ``rt_sreg``
     - scalar register for ``rt_src`` = 2
   * - [12]
     - ``rt_post``
     - with ``rt_src`` = 1 in a load or store, step the address generator after use
   * - [22:13]
     - ``rt_row``
     - row number or row offset
   * - [23]
     - reserved
     -
   * - [25:24]
     - ``op``
     - SIMD operation: 0 NOP, 1 MUL, 2 MAC, 3 MSU
   * - [26]
     - ``wb``
     - write the rounded and saturated accumulator to the VWR word ``d_addr``
   * - [27]
     - ``acc``
     - accumulator (0 or 1) that the operation and the write-back use
   * - [29:28]
     - ``iq``
     - lane pairing: 0 real, 1 IQ_A, 2 IQ_B, 3 IQ_BC
   * - [30]
     - ``half``
     - with 4 lanes, the half of the word (lanes 0 to 3 or 4 to 7) that the operation covers; ignored with 8
   * - [31]
     - ``a_load``
     - load operand A from word ``a_addr``
   * - [35:32]
     - ``a_addr``
     - word address of operand A
   * - [36]
     - ``a_rel``
     - add ``SREG[w_sreg]`` to ``a_addr``
   * - [37]
     - ``b_load``
     - load operand B from word ``b_addr``
   * - [41:38]
     - ``b_addr``
     - word address of operand B
   * - [42]
     - ``b_rel``
     - add ``SREG[w_sreg]`` to ``b_addr``
   * - [43]
     - ``b_bcast``
     - operand B lane ``b_lane`` feeds every lane
   * - [46:44]
     - ``b_lane``
     - broadcast lane
   * - [49:47]
     - ``a_offset``
     - first lane of the operand A window
   * - [53:50]
     - ``d_addr``
     - destination word address of the write-back
   * - [54]
     - ``d_rel``
     - add ``SREG[w_sreg]`` to ``d_addr``
   * - [58:55]
     - ``w_sreg``
     - scalar register for relative word addresses
   * - [59]
     - ``w_pair``
     - relative word addresses wrap within a VWR pair (see below)
   * - [64:60]
     - ``shift``
     - right shift of the write-back, 0 to 31
   * - [65]
     - ``round``
     - round the write-back half up
   * - [66]
     - ``sat``
     - saturate the write-back to 16 bits; otherwise keep the low 16 bits
   * - [67]
     - reserved
     -
   * - [69:68]
     - ``sc_op``
     - scalar operation: 0 none, 1 ``SREG[sc_dst] = sc_imm``, 2 ``SREG[sc_dst] += sc_imm``, 3 ``AGU_OFFSET[sc_dst[1:0]] = sc_imm[9:0]``
   * - [73:70]
     - ``sc_dst``
     - scalar register or address generator
   * - [89:74]
     - ``sc_imm``
     - 16-bit immediate
   * - [91:90]
     - ``cf_op``
     - control flow: 0 none, 1 loop, 2 jump, 3 halt
   * - [93:92]
     - ``cf_level``
     - loop level, 0 (outermost) to 3
   * - [101:94]
     - ``cf_start``
     - first word of the loop body, or the jump target
   * - [109:102]
     - ``cf_end``
     - last word of the loop body
   * - [121:110]
     - ``cf_count``
     - iterations, 1 to 4,095; 0 means 4,096
   * - [127:122]
     - reserved
     -

Relative word addresses
~~~~~~~~~~~~~~~~~~~~~~~

With ``a_rel``, ``b_rel`` or ``d_rel`` set, the word address is the field plus the low bits of ``SREG[w_sreg]``. With ``w_pair`` = 0 the sum is taken modulo 16. With ``w_pair`` = 1 only the low three bits are added, modulo 8, and bit 3 comes from the field unchanged, so the address stays within VWRs 0 and 1 or within VWRs 2 and 3. For example, ``a_addr`` = 5, ``w_pair`` = 1 and ``SREG`` = 6 give word address 3 (VWR 0, word 3), while ``w_pair`` = 0 gives 11 (VWR 2, word 3).

Row addresses
~~~~~~~~~~~~~

Row arithmetic is modulo 1,024. Address generator ``n`` gives row ``AGU_BASE[n] + AGU_OFFSET[n]``. With ``rt_post``, the offset then becomes ``AGU_OFFSET + AGU_STRIDE``, less ``AGU_LEN`` if that sum reaches ``AGU_LEN``.

The input ring occupies rows ``IN_BASE`` to ``IN_BASE + IN_LEN - 1``. A load with ``rt_src`` = 3 pops the oldest full row and loads it. The output ring is alike, and a store with ``rt_src`` = 3 pushes into the next free row. The ring pointers are inside the cluster and restart at the first row of their ring after a core reset and after a config write to the ring's ``*_BASE`` or ``*_LEN``. A restart by such a write drops the rows counted in ``IN_COUNT`` or ``OUT_COUNT``, and a row that the input stream writes in the cycle of the restart is dropped with them. Beats that the input stream holds are kept and fill the new ring from its first row. Rows that the output stream has read out of the scratchpad, the one read in the cycle of the restart included, are still sent.

Scalar and control-flow operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scalar operation takes effect at the end of the word's last issue cycle. The word's own relative addresses and row address use the old values, and the next word sees the new ones. ``sc_op`` = 3 sets an address generator's offset, and a ``rt_post`` step of the same generator in the same word is overridden by it.

Loop level ``L`` is armed by a word with ``cf_op`` = 1, which sets its start, end and count. An armed loop is applied each time the word at its end address issues: if the count is above 1 it is decremented and the next word is the loop's start, otherwise the loop is disarmed and the next word follows in sequence. Where several armed loops end on the same word, the highest level is applied first, and each level that disarms passes the decision to the next lower armed level with the same end. The loop costs no cycles. The end address must be at least three words after the arming word, because the next two words are already being fetched. Nested loops re-arm an inner level from inside the outer body.

A jump (``cf_op`` = 2) continues at ``cf_start`` after a two-cycle bubble. A jump word must not be the end of an armed loop.

Operands and arithmetic
-----------------------

Operand registers
~~~~~~~~~~~~~~~~~

Operand register A holds two words, previous and current. ``a_load`` moves the current word into the previous one and reads word ``a_addr`` into the current one. Together they form a window of 16 lanes, ``W[0..7]`` from the previous word and ``W[8..15]`` from the current one. Lane ``i`` of operand A is ``W[a_offset + i]`` with 8 lanes, and ``W[a_offset + 4*half + i]`` with 4. Operand register B holds one word. ``b_load`` reads word ``b_addr`` into it. Lane ``i`` of operand B is ``B[i]``, or ``B[b_lane]`` with ``b_bcast``. Both registers keep their contents until the next load, and the operation of a word uses them after that word's own loads. With 4 lanes, B lane ``i`` is ``B[4*half + i]`` without broadcast.

For example, a real FIR tap ``k`` for the eight outputs ``y[8m]`` to ``y[8m+7]`` needs ``x[8m-k]`` to ``x[8m-k+7]``. With the previous word holding ``x[8m-8..8m-1]`` and the current one ``x[8m..8m+7]``, the offset ``8-k`` selects them for taps 1 to 8.

Lane pairing
~~~~~~~~~~~~

Lanes ``2j`` and ``2j+1`` are an I/Q pair. From operand lanes ``a[i]`` and ``b[i]`` the multiplier of lane ``i`` forms ``x[i] * y[i]`` with sign ``s[i]``:

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - ``iq``
     - ``x[i]``
     - ``y[i]``
     - ``s[i]``
   * - 0 real
     - ``a[i]``
     - ``b[i]``
     - +1
   * - 1 IQ_A
     - ``a[i]``
     - ``b[i & ~1]``
     - +1
   * - 2 IQ_B
     - ``a[i ^ 1]``
     - ``b[i | 1]``
     - -1 in even lanes, +1 in odd lanes
   * - 3 IQ_BC
     - ``a[i ^ 1]``
     - ``b[i | 1]``
     - +1 in even lanes, -1 in odd lanes

A complex multiply-accumulate of ``a`` by ``b`` is an IQ_A operation followed by an IQ_B one on the same accumulator. IQ_A followed by IQ_BC multiplies by the conjugate of ``b``. With 4 lanes the pairing uses the lane index within the operation.

Accumulators, write-back
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has two 40-bit accumulators. The product ``p = s[i] * x[i] * y[i]`` is signed 16 by 16 bits. MUL sets the selected accumulator to ``p``. MAC adds ``p`` and MSU subtracts it, and the sum saturates to the 40-bit range (-2^39 to 2^39-1). NOP leaves the accumulators alone.

With ``wb`` set, the accumulator value after the word's own operation is written back to lane ``i`` of the VWR word ``d_addr``. For shift ``n`` and accumulator value ``v``, the result is ``v >> n`` (arithmetic), or ``(v + 2^(n-1)) >> n`` with ``round`` and ``n`` above 0, computed without overflow. With ``sat`` it is clamped to -32,768 to 32,767, otherwise its low 16 bits are kept. With 4 lanes only the half named by ``half`` is written, and the other half of the word keeps its value. A NOP with ``wb`` writes back the accumulator unchanged.

Worked example: ``v`` = 0x00_0001_8000 (98,304), ``n`` = 16, ``round`` = 1: (98,304 + 32,768) >> 16 = 2. With ``n`` = 17 and ``sat`` = 0 the value 0x7F_FFFF_FFFF gives 0xFFFF, and with ``sat`` = 1 it gives 0x7FFF.

Saturation flags
~~~~~~~~~~~~~~~~

From release 1.1, ``SAT_FLAGS`` records which lanes saturated, so that software can lower the front end's gain between blocks of samples. Bit ``i`` is set when lane ``i`` writes back a result that ``sat`` clamped. The clamp is decided on ``v >> n`` before the round bit is added: it applies when ``v >> n`` lies outside -32,768 to 32,767, or is 32,767 and the round bit is 1. For example, ``v`` = -65,537 with ``n`` = 1 and ``round`` gives -32,769 before rounding, so the bit is set although the value written, -32,768, is the same either way. Bit ``8+i`` is set when lane ``i``'s MAC or MSU saturates its accumulator, that is when the exact sum lies outside -2^39 to 2^39-1. A sum that lands exactly on a limit does not set it, and MUL and NOP never do. Lane ``i`` is the datapath lane, so with 4 lanes it writes word lane 4·``half`` + ``i``. Only bits ``i`` and ``8+i`` for ``i`` below ``LANES`` exist, so with 4 lanes bits 4 to 7 and 12 to 15 read as 0, as do bits 16 to 31.

The bits are sticky. Each one is cleared by a core reset, by a START that the sequencer takes (while halted, as for the performance counters), and by a host write with a 1 in that bit. A write of 0 leaves a bit as it is. Writes are accepted whether the sequencer runs or not, with an OKAY response. A setting event and a clear of the same bit in the same cycle leave the bit set, so that no event is lost. A reset of ``hclk`` alone leaves the flags.

START clears the flags on the same clock edge as the performance counters, the edge at which RUNNING rises. Words that issued before the START can still set flags for six more cycles, so the flags of one run are kept apart from the next only when START is written after DRAINED is seen.

The flags follow the pipeline timing below. For a word that issues in cycle ``t``, the accumulator flag is set at the end of cycle ``t+5`` and the write-back flag at the end of cycle ``t+6``. A register read that reaches the core in cycle ``t+6`` is the first to see the accumulator flag, and one in ``t+7`` the first to see the write-back flag. A read in the same cycle as a setting event returns the bit as it was before the event. From the AHB ports the cycle in which an access reaches the core is known only to within the latency of the crossing, so software relies on DRAINED rather than on cycle counts. Both flags of every word are therefore set by the cycle in which STATUS.DRAINED can first rise after that word, so a read of ``SAT_FLAGS`` made after a read of STATUS that shows DRAINED sees every flag of the program.

For example, to check one block of samples, software reads ``SAT_FLAGS`` once DRAINED is set, lowers the gain if any bit is 1, and writes the value it read back to ``SAT_FLAGS``. A lane that saturates again between the read and the write keeps its bit only if that bit was 0 in the value read, so software that must count every event should clear with START.

Pipeline timing seen by software
--------------------------------

A word issues in cycle ``t`` when it leaves the issue stage. Its accesses fall in fixed cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - access
     - cycle
     - note
   * - store: VWR read onto the row write bus, scratchpad written
     - t+1
     - the row holds the new value from t+2
   * - operand A and B reads from the VWRs
     - t+1
     -
   * - load: scratchpad read
     - t+1
     -
   * - load: VWR written
     - t+3
     - readable by a word issued at t+3
   * - accumulator updated
     - t+4
     -
   * - write-back: VWR word written
     - t+6
     - readable by a word issued at t+6
   * - accumulator saturation flag set
     - t+5
     - seen by a register read from t+6
   * - write-back clamp flag set
     - t+6
     - seen by a register read from t+7

So a row load is usable three cycles after it issues, within the required five, and the result of a write-back is usable six cycles after it issues. A word that needs earlier results is held at issue, as below, so that programs need no padding for correctness, only for speed.

VWR interlocks
~~~~~~~~~~~~~~

Each VWR takes one access a cycle. A word is held at issue while either rule below holds for one of its VWRs, and then issues in the first cycle where neither holds:

1. It reads a VWR (store, ``a_load`` or ``b_load``) that an earlier word will still write in cycle t+1 or later (load or write-back).
2. It loads a VWR that an earlier write-back will still write in cycle t+3 or later.

Rule 1 covers both the read-after-write interlock and two accesses in one slot. Rule 2 keeps a load from landing before an earlier write-back to the same VWR. A word's own write-back never holds its load. The load lands first at t+3 and the write-back then replaces its word at t+6, so a word that loads row R into VWR 0 and writes back to word 2 leaves VWR 0 holding R with word 2 replaced. A write-back never waits, since no earlier word can use slot t+6. Reads never conflict with earlier words.

Split issue
~~~~~~~~~~~

A word that reads one VWR more than once in its slot t+1 issues over two or three cycles. Its reads are taken in the order store, A, B, and a read starts a new issue cycle when an earlier read of the same cycle uses the same VWR. Operands A and B from the same word address count as one read. The store goes in the first cycle, a load goes with the last one, and the SIMD operation, write-back, scalar and control-flow operations go with the last. Every issue cycle is checked against the interlocks on its own. For example, a word that stores VWR 2 and reads A from word 8 and B from word 9 issues in three cycles (store, A, B with the operation). A word that stores VWR 1 and reads A from word 4 and B from word 8 issues in two (store, A and B with the operation). The operation always sees the operand registers after all of the word's loads, and the VWRs as they were before the word's own row load.

Scratchpad banks
----------------

Row ``r`` lives in bank ``r[1:0]``, so consecutive rows fall in different banks. In each cycle the scratchpad performs at most one row read and one row write, and never both in the same bank. Requests are granted in this order: the sequencer's row transfer, the input stream's row write, the output stream's row read, and host accesses. A request that loses waits in its unit and tries again in the next cycle. The sequencer never waits for a bank. For example, with a sequencer load of row 4 (bank 0), a pending input-stream write to row 8 (bank 0) waits, while a pending output-stream read of row 6 (bank 2) waits because the read path is taken. With a sequencer store of row 5 (bank 1), an input write to row 9 waits, and an output read of row 6 proceeds in the same cycle.

Streams
-------

Input ring
~~~~~~~~~~

Beats are packed into rows in arrival order: beat ``4k`` to ``4k+3`` form one row, beat ``4k+j`` in word ``j``. When a row's four beats have arrived it is written to the next row of the input ring, provided that the ring has room: ``IN_COUNT + IN_HIST < IN_LEN``. Otherwise the row waits inside the cluster and ``s_axis_tready`` falls once the internal buffers are full. ``IN_COUNT`` rises when the row is written and falls when the sequencer pops it. ``IN_HIST`` therefore counts the popped rows that are kept, the row popped last included, which lets a program read them again by address. A program that reads the row it popped last and the ``h`` rows before it sets ``IN_HIST`` = ``h`` + 1. For example, with ``IN_LEN`` = 4, ``IN_HIST`` = 2 and a source that keeps the ring full, the third pop keeps the second and third stream rows, and the fifth row may then overwrite the first.  A load that pops an empty ring holds the word at issue until a row arrives. A row written in cycle ``c`` can be popped by a word issued in cycle ``c+1``. The input stream accepts a beat every cycle while the ring has room. At most eight beats are held inside the cluster beyond the rows written to the ring.

Output ring
~~~~~~~~~~~

A store with ``rt_src`` = 3 pushes a row into the next row of the output ring and raises ``OUT_COUNT``. A push into a full ring (``OUT_COUNT`` = ``OUT_LEN``) holds the word at issue. The output stream reads pushed rows in order and sends each as four beats, word 0 first. ``OUT_COUNT`` falls when the row has been read out of the scratchpad. The output stream can send a beat every cycle while rows are available and ``m_axis_tready`` is high.

Host accesses
-------------

Every access is completed with an AHB response. Wait states are inserted while an access crosses to ``core_clk`` and back.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - response and effect
   * - register read or write
     - OKAY, or ERROR for a config register written at its listed offset while running (Register window decode)
   * - control store or scratchpad read
     - OKAY with the data if halted, else ERROR and no effect
   * - write to quarter 0, 1 or 2 of a control-store or scratchpad word
     - OKAY at once, stored only in the staging word on the ``hclk`` side
   * - write to quarter 3
     - the staging word, with this data as quarter 3, is written to the addressed 128-bit word in one cycle; OKAY if halted, else ERROR and no effect
   * - any other size, an unaligned address or an unmapped address
     - ERROR, no effect
   * - any access that needs the core while ``core_clk`` is in reset
     - ERROR

The staging word is shared by both memories and keeps whatever was last written to each quarter, so a word is written with the quarters that the host wrote most recently, in any order and at any address. The write to quarter 3 alone decides which word is written and when, and the number of earlier writes plays no part. For example, a lone write to 0x0_1008 followed by a program loaded from 0x0_1000 upward leaves the program exact, because every word's quarters 0 to 2 are written again before its quarter 3. An ERROR on a quarter-3 write leaves the staging word as it was, so the write can simply be repeated. The staging word is cleared by ``hresetn``. ERROR is the two-cycle AHB response. A control store or scratchpad write while halted does not conflict with the streams; the input and output streams keep running while the sequencer is halted, and a host access simply waits for a free bank cycle. A host write and an input-stream write to the same row are applied in the order in which they are granted, so the host must not write rows of a live ring.

Resets
------

Each reset acts on its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - outcome
   * - ``core_rst_n`` low
     - two ``core_clk`` edges after the pin falls the core is in reset, and ``s_axis_tready`` and ``m_axis_tvalid`` fall right after that second edge, so they change only on rising ``core_clk`` edges and no stream transfer completes while the core is in reset. A beat that moved on the first or second edge is dropped. In reset: sequencer halted with ``PC`` 0, loops disarmed, registers to their reset values, rings empty, beats inside the cluster dropped. The scratchpad and control store keep their contents. The VWRs, operand registers and accumulators keep undefined values. Host accesses that need the core get ERROR from at most five ``hclk`` edges after the pin falls (the response ends by the seventh) until at most three ``hclk`` edges after it rises, and none answered ERROR is carried out after the reset (below).
   * - ``core_rst_n`` high again
     - the core leaves reset two ``core_clk`` edges after the pin rises, and ``s_axis_tready`` rises right after the third edge, once the input stage has left reset too.
   * - power-up
     - ``s_axis_tready`` and ``m_axis_tvalid`` are undefined until ``core_clk`` has made two edges with ``core_rst_n`` low. The neighbours must stay in reset until then.
   * - ``hresetn`` low
     - the AHB slave gives OKAY with ``hreadyout`` high, the staging word is cleared, and any access in flight is abandoned on the ``hclk`` side. The core keeps running. An access whose request was up may still be accepted by the core in the next two or three ``core_clk`` cycles. It is then carried out whole, at its own address and with its own data, and its response is dropped.
   * - ``hresetn`` high
     - a transfer in the first ``hclk`` cycle after release is accepted and served normally. A core access then waits up to four extra cycles, so that an acknowledge still in flight from before the reset is seen first. The same short wait follows every core access that a core reset ended with ERROR.

A reset must be held for four cycles of its own clock with that clock running. For ``core_rst_n`` this is also longer than one ``hclk`` period, with ``hclk`` running, power-up included, because the ``hclk`` side must see every core reset. After a core reset the core side takes no host request until it has seen that reset on the ``hclk`` side, so after a core reset that ``hclk`` did not see, every core access waits with ``hreadyout`` low until the next core reset that it does see.

The ``hclk`` side sees a core reset from the second or third ``hclk`` edge after the pin falls until the second or third after it rises. A core access whose address phase, or whose wait for the access before it, falls in that time is answered ERROR at once and never sent to the core. A core access already sent to the core side is answered with its own response if its acknowledge reached the ``hclk`` side no later than the core reset did. Otherwise the bridge ends it at the next ``hclk`` edge, and the slave answers ERROR. After the reset the core side takes a request only once it has seen the reset on the ``hclk`` side and, after that, the request line low. The ``hclk`` side raises no request while it sees the reset and ends the one that is up, so an access ended with ERROR is never carried out after the reset. Around a core reset:

* An access whose address phase is no later than the fifth ``hclk`` edge after the pin falls and that is answered ERROR because of the reset has its response ended by the seventh ``hclk`` edge after the fall. This includes every access in flight when the pin falls.
* An access whose acknowledge the core side raised at least one ``hclk`` period before the pin fell is answered with its own response, a read with OKAY and its own data. One whose acknowledge was raised later, but before the core entered reset, is answered with its own response or ERROR, and one that the core had not answered when it entered reset is answered ERROR.
* A write answered ERROR because of a core reset may or may not have been carried out, and if it was, then no later than the core's last ``core_clk`` edge before the reset. This matters only for control-store and scratchpad writes, since registers are reset anyway. Every other ERROR leaves no effect.
* An access that the core takes after the reset is carried out once and answered with its own response, as at any other time. No access is carried out twice.
* From the fourth ``hclk`` edge after the pin rises every access is served, after the short wait of the ``hresetn`` high row where the reset ended an access with ERROR.

The request's address and data and the response's data are held in registers that neither reset clears. They are loaded only for a new request or a new response, so a reset of the other domain never tears an access in flight.

Throughput
----------

The datapath performs ``LANES`` 16-bit multiply-adds per issued SIMD operation. A program keeps it busy as long as each word carries a SIMD operation and the interlocks stay quiet. The streaming real FIR of the workload run (32 taps, 8 outputs per 33 words) reaches about 0.97 SIMD operations per cycle from outside, counted as the filter's multiply-adds divided by ``LANES`` over the cycles between two output beats in steady state.
