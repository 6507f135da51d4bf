diff -ruN a/tb/rawang_dsp_tb.sv b/tb/rawang_dsp_tb.sv
--- a/tb/rawang_dsp_tb.sv	2026-12-20 14:46:57.976760764 +0000
+++ b/tb/rawang_dsp_tb.sv	2026-12-20 14:47:08.282335521 +0000
@@ -5,7 +5,7 @@
   import rawang_tb_pkg::*;
 
   localparam int        HOST_WORDS = 65536;
-  localparam bit [31:0] ID_VALUE = 32'h5244_0108;
+  localparam bit [31:0] ID_VALUE = 32'h5244_0208;
   localparam int        WAIT_OUT_LIMIT = 200000;
   localparam int        POLL_LIMIT = 20000;
   localparam int        DRAIN_LIMIT = 200000;
@@ -39,13 +39,16 @@
   end
 
   // hclk runs at 3.334 ns so that its phase against a 1.111 ns core_clk drifts by 1 ps a cycle
+  real hclk_high_ns = HCLK_HALF_NS;
+  real hclk_low_ns = HCLK_HALF_NS;
+
   initial begin
     hclk = 0;
     #(HCLK_PHASE_NS);
     forever begin
       hclk = 1;
-      #(HCLK_HALF_NS) hclk = 0;
-      #(HCLK_HALF_NS);
+      #(hclk_high_ns) hclk = 0;
+      #(hclk_low_ns);
     end
   end
 
@@ -235,6 +238,7 @@
   string        test_name;
   string        case_name;
   string        case_dir;
+  string        cases_root = "tests/cases";
   logic [127:0] host_script[HOST_WORDS];
   logic [31:0]  meta[8];
 
@@ -242,7 +246,7 @@
     string path;
     int    file;
 
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {cases_root, "/", case_name};
     path = {case_dir, "/host.hex"};
     file = $fopen(path, "r");
     if (file == 0)
@@ -1142,6 +1146,229 @@
     pass();
   endtask
 
+  // SAT_FLAGS against the issue cycle of one saturating word
+  // Control words 192 to 255 and scratchpad row 1000 are used here, after the case's own script.
+  localparam int         SAT_CHAIN_PC = 192;
+  localparam int         SAT_LONG_PC = 199;
+  localparam int         SAT_WORD = 255;
+  localparam int         SAT_LEADING_MAX = 51;
+  localparam int         SAT_CYCLES = 11;
+  localparam bit [31:0]  SAT_ROW = 1000;
+
+  // VWR 1 words: -32,768, 32,767, 2 and 1 in every lane
+  localparam bit [127:0] SAT_ROW_WORDS[4] = '{
+    {8{16'h8000}}, {8{16'h7FFF}}, {8{16'h0002}}, {8{16'h0001}}
+  };
+
+  // Words 192 to 198 bring accumulator 1 to exactly 2^39 - 1 in every lane
+  // (32,767 x 32,767, then 511 x 2^30, then 2 x 32,767), and words 199 to 203 run for 4,100
+  // cycles after a MAC of +1 on it in word 201.
+  localparam bit [127:0] SAT_PROGRAM[12] = '{
+    128'h0000_0000_0000_0000_0000_0000_007D_0005,  // load VWR 1 from row 1000
+    128'h007F_F131_0400_0000_0000_0005_8000_0000,  // A 32,767, loop 511 passes of word 196
+    128'h0000_0000_0000_0000_0000_0165_8900_0000,  // A and B 32,767, MUL
+    128'h0000_0000_0000_0000_0000_0124_8000_0000,  // A and B -32,768
+    128'h0000_0000_0000_0000_0000_0004_8A00_0000,  // A -32,768, MAC
+    128'h0000_0000_0000_0000_0000_01A5_8000_0000,  // A 32,767, B 2
+    128'h0000_0000_0C00_0000_0000_0005_8A00_0000,  // A 32,767, MAC, HALT
+    128'h0000_32B2_8400_0000_0000_01E7_8000_0000,  // A and B 1, loop 4,096 passes of word 202
+    128'h0000_0000_0000_0000_0000_0007_8000_0000,  // A 1
+    128'h0000_0000_0000_0000_0000_0000_0A00_0000,  // MAC
+    128'h0000_0000_0000_0000_0000_0000_0000_0000,  // NOP
+    128'h0000_0000_0C00_0000_0000_0000_0000_0000   // HALT
+  };
+
+  // Words 204 to 254 only load A, and word 255 is the saturating word: A and B 1, MAC on the
+  // accumulator at its limit, write-back with sat, HALT
+  localparam bit [127:0] SAT_LEADING = 128'h0000_0000_0000_0000_0000_0007_8000_0000;
+  localparam bit [127:0] SAT_SATURATING = 128'h0000_0000_0C00_0004_0030_01E7_8E00_0000;
+
+  task automatic write_control_word(int word, bit [127:0] value);
+    for (int quarter = 0; quarter < 4; quarter++)
+      host_write(CONTROL_BASE + 32'(16 * word + 4 * quarter), value[32 * quarter +: 32]);
+  endtask
+
+  task automatic run_from(int word);
+    host_write(REG_START_PC, word);
+    host_write(REG_CTRL, CTRL_START);
+    host_poll(REG_STATUS, STATUS_HALTED | STATUS_DRAINED, STATUS_HALTED | STATUS_DRAINED, -1);
+  endtask
+
+  // START from `leading` words before word 255, then the probe in the next transfer
+  task automatic sat_trial(int leading, host_request_t probe, output host_result_t seen, output bit [31:0] settled);
+    host_result_t result;
+    int           start;
+    int           tag;
+
+    host_write(REG_START_PC, SAT_WORD - leading);
+    start = host.submit(access(1, REG_CTRL, CTRL_START, RESPONSE_OKAY));
+    tag = host.submit(probe);
+    host.wait_done(start, result);
+    host.wait_done(tag, seen);
+    host_poll(REG_STATUS, STATUS_HALTED | STATUS_DRAINED, STATUS_HALTED | STATUS_DRAINED, -1);
+    host_read(REG_SAT_FLAGS, settled);
+  endtask
+
+  // With hclk locked to core_clk the probe reaches the core a fixed number of cycles after the
+  // START. A STATUS probe shows RUNNING up to the issue cycle t of word 255, so the first number
+  // of leading words that shows it puts the probe in t. Each leading word less moves it one cycle later.
+  task automatic check_flag_timing(bit [31:0] clamp_bits, bit [31:0] acc_bits);
+    host_result_t seen;
+    bit [31:0]    settled;
+    bit [31:0]    expected;
+    bit [31:0]    all_bits;
+    int           in_t;
+    int           leading;
+
+    all_bits = clamp_bits | acc_bits;
+    in_t = 0;
+    for (leading = 1; leading <= SAT_LEADING_MAX && in_t == 0; leading++) begin
+      sat_trial(leading, access(0, REG_STATUS, 0, RESPONSE_OKAY), seen, settled);
+      if (seen.rdata & STATUS_RUNNING)
+        in_t = leading;
+    end
+    if (in_t < SAT_CYCLES)
+      bench_fail($sformatf("SAT_FLAGS timing: expected a STATUS read after START to show RUNNING first with %0d to %0d leading words, seen %0d (0 for never)",
+                           SAT_CYCLES, SAT_LEADING_MAX, in_t));
+    $display("%t STATUS read after START shows RUNNING from %0d words ahead of the saturating word", $realtime, in_t);
+
+    // Reads: the accumulator flag is seen from t+6 and the write-back flag from t+7
+    for (int cycle = 0; cycle < SAT_CYCLES; cycle++) begin
+      expected = (cycle >= 6 ? acc_bits : 0) | (cycle >= 7 ? clamp_bits : 0);
+      sat_trial(in_t - cycle, access(0, REG_SAT_FLAGS, 0, RESPONSE_OKAY), seen, settled);
+      if (seen.rdata != expected)
+        bench_fail($sformatf("SAT_FLAGS read reaching the core in cycle t+%0d of a saturating word issued in t: expected 0x%04h, seen 0x%04h",
+                             cycle, expected, seen.rdata));
+      if (settled != all_bits)
+        bench_fail($sformatf("SAT_FLAGS after the saturating word drained: expected 0x%04h, seen 0x%04h", all_bits, settled));
+    end
+
+    // Writes of ones: a flag set in the cycle of the write stays, one set earlier is cleared
+    for (int cycle = 0; cycle < SAT_CYCLES; cycle++) begin
+      expected = (cycle <= 5 ? acc_bits : 0) | (cycle <= 6 ? clamp_bits : 0);
+      sat_trial(in_t - cycle, access(1, REG_SAT_FLAGS, 32'hFFFF_FFFF, RESPONSE_OKAY), seen, settled);
+      if (settled != expected)
+        bench_fail($sformatf("SAT_FLAGS after a write of ones reaching the core in cycle t+%0d: expected 0x%04h, seen 0x%04h (flags set at the end of t+5 and t+6 must survive a clear in the same cycle)",
+                             cycle, expected, settled));
+    end
+
+    for (int cycle = 5; cycle <= 7; cycle++) begin
+      sat_trial(in_t - cycle, access(1, REG_SAT_FLAGS, 32'h0, RESPONSE_OKAY), seen, settled);
+      if (settled != all_bits)
+        bench_fail($sformatf("SAT_FLAGS after a write of 0 reaching the core in cycle t+%0d: expected 0x%04h, seen 0x%04h",
+                             cycle, all_bits, settled));
+    end
+
+    // The crossing latency must not have moved during the sweep
+    sat_trial(in_t - 1, access(0, REG_STATUS, 0, RESPONSE_OKAY), seen, settled);
+    if (seen.rdata & STATUS_RUNNING)
+      bench_fail("SAT_FLAGS timing: the STATUS read one cycle after t shows RUNNING, so the host crossing latency changed during the sweep");
+    sat_trial(in_t, access(0, REG_STATUS, 0, RESPONSE_OKAY), seen, settled);
+    if (!(seen.rdata & STATUS_RUNNING))
+      bench_fail("SAT_FLAGS timing: the STATUS read in t no longer shows RUNNING, so the host crossing latency changed during the sweep");
+    $display("%t SAT_FLAGS seen from t+6 and t+7, and kept against a clear in t+5 and t+6", $realtime);
+  endtask
+
+  // Words 199 to 203 run on for about 4,100 cycles once their flags are set
+  task automatic start_long_run(bit [31:0] flags);
+    host_write(REG_START_PC, SAT_LONG_PC);
+    host_write(REG_CTRL, CTRL_START);
+    host_poll(REG_SAT_FLAGS, flags, 32'hFFFF_FFFF, -1);
+    host_check(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING);
+  endtask
+
+  task automatic check_flags_through_resets(bit [31:0] acc_bits, bit [31:0] id);
+    host_result_t result;
+    int           first_read;
+    bit [31:0]    kept;
+    int           reads;
+    longint       rise_hclk;
+
+    // While running: a write of 0 and a START change nothing, a write of 1 clears its bit, all OKAY
+    kept = acc_bits & ~32'h0000_0100;
+    start_long_run(acc_bits);
+    host_write(REG_SAT_FLAGS, 0);
+    host_write(REG_CTRL, CTRL_START);
+    host_check(REG_SAT_FLAGS, acc_bits);
+    host_write(REG_SAT_FLAGS, 32'h0000_0100);
+    host_check(REG_SAT_FLAGS, kept);
+
+    // hresetn alone: flags and the run go on, and a read in the first cycle after it is served
+    fork
+      pulse_hresetn(5);
+      begin
+        wait (hresetn == 0);
+        first_read = host.submit(read_expect(REG_SAT_FLAGS, kept, 32'hFFFF_FFFF, RESPONSE_OKAY));
+      end
+    join
+    host.wait_done(first_read, result);
+    host_check(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING);
+    halt_sequencer();
+    host_poll(REG_STATUS, STATUS_HALTED | STATUS_DRAINED, STATUS_HALTED | STATUS_DRAINED, -1);
+    host_check(REG_SAT_FLAGS, kept);
+    $display("%t SAT_FLAGS 0x%04h kept through hresetn in mid-run", $realtime, kept);
+
+    // core_rst_n alone: flags cleared, a read in the first cycle after it is ERROR or 0
+    start_long_run(acc_bits);
+    @(posedge core_clk);
+    #(core_period_ns * 0.4) core_rst_n = 0;
+    wait_core(8);
+    @(negedge hclk);
+    first_read = host.submit(read_expect(REG_SAT_FLAGS, 0, 32'hFFFF_FFFF, RESPONSE_EITHER));
+    @(posedge hclk);
+    #1.0 core_rst_n = 1;
+    rise_hclk = hclk_cycles;
+    host.wait_done(first_read, result);
+    reads = 1;
+    while (result.error && hclk_cycles < rise_hclk + 20) begin
+      host.wait_done(host.submit(read_expect(REG_SAT_FLAGS, 0, 32'hFFFF_FFFF, RESPONSE_EITHER)), result);
+      reads++;
+    end
+    $display("%t SAT_FLAGS reads back to back from the first cycle after core_rst_n rose: read %0d the first OKAY, 0x%08h",
+             $realtime, reads, result.rdata);
+    wait (hclk_cycles >= rise_hclk + 4);
+    host_check(REG_SAT_FLAGS, 0);
+    host_check(REG_STATUS, STATUS_HALTED, STATUS_RUNNING | STATUS_HALTED);
+    host_check(REG_ID, id);
+    $display("%t SAT_FLAGS cleared by core_rst_n in mid-run", $realtime);
+  endtask
+
+  task automatic run_sat_flags();
+    bit [31:0] id;
+    bit [31:0] clamp_bits;
+    bit [31:0] acc_bits;
+
+    // hclk locked to three core_clk periods, so that every host access crosses with the same latency
+    @(posedge core_clk);
+    hclk_high_ns = $floor(core_period_ns * 1500.0 + 0.5) / 1000.0;
+    hclk_low_ns = 3.0 * (core_high_ns + core_low_ns) - hclk_high_ns;
+
+    power_on();
+    host_read(REG_ID, id);
+    if (id[31:8] != 24'h52_4402 || (id[7:0] != 8 && id[7:0] != 4))
+      bench_fail($sformatf("ID: expected 0x524402 with 8 or 4 lanes, seen 0x%08h", id));
+    clamp_bits = (32'h1 << id[7:0]) - 1;
+    acc_bits = clamp_bits << 8;
+    host_check(REG_SAT_FLAGS, 0);
+
+    run_script();
+
+    for (int word = 0; word < 4; word++)
+      for (int quarter = 0; quarter < 4; quarter++)
+        host_write(SCRATCH_BASE + 64 * SAT_ROW + 32'(16 * word + 4 * quarter), SAT_ROW_WORDS[word][32 * quarter +: 32]);
+    foreach (SAT_PROGRAM[index])
+      write_control_word(SAT_CHAIN_PC + index, SAT_PROGRAM[index]);
+    for (int word = SAT_WORD - SAT_LEADING_MAX; word < SAT_WORD; word++)
+      write_control_word(word, SAT_LEADING);
+    write_control_word(SAT_WORD, SAT_SATURATING);
+    run_from(SAT_CHAIN_PC);
+    host_check(REG_SAT_FLAGS, 0);
+
+    check_flag_timing(clamp_bits, acc_bits);
+    check_flags_through_resets(acc_bits, id);
+    pass();
+  endtask
+
   initial begin
     int seed;
 
@@ -1156,7 +1383,10 @@
     end
     if (test_name.substr(0, 5) == "reset_" || test_name == "powerup")
       case_name = "passthrough";
+    if (test_name == "sat_flags")
+      case_name = "saturation";
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", cases_root));
     $display("%t test %s, core_clk period %.3f ns", $realtime, test_name, core_period_ns);
     load_case();
 
@@ -1171,6 +1401,8 @@
         run_reset_pulse();
       "powerup":
         run_powerup();
+      "sat_flags":
+        run_sat_flags();
       default:
         bench_fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/rawang_tb_pkg.sv b/tb/rawang_tb_pkg.sv
--- a/tb/rawang_tb_pkg.sv	2026-12-20 14:46:57.977966849 +0000
+++ b/tb/rawang_tb_pkg.sv	2026-12-20 14:46:57.992882658 +0000
@@ -58,6 +58,7 @@
   localparam bit [31:0] REG_OUT_COUNT  = 32'h00038;
   localparam bit [31:0] REG_PERF_BASE  = 32'h00080;
   localparam bit [31:0] REG_PERF_CLEAR = 32'h0009C;
+  localparam bit [31:0] REG_SAT_FLAGS  = 32'h000A0;
   localparam bit [31:0] REG_SREG_BASE  = 32'h000C0;
   localparam bit [31:0] CONTROL_BASE   = 32'h01000;
   localparam bit [31:0] SCRATCH_BASE   = 32'h10000;
@@ -96,6 +97,7 @@
       32'h00094:      return "PERF_STALL_IN";
       32'h00098:      return "PERF_STALL_OUT";
       REG_PERF_CLEAR: return "PERF_CLEAR";
+      REG_SAT_FLAGS:  return "SAT_FLAGS";
       default: ;
     endcase
     if (addr >= 32'h00040 && addr < 32'h00080) begin
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-20 14:46:57.981599911 +0000
+++ b/tests/cases/README.rst	2026-12-20 14:47:08.262410466 +0000
@@ -1,7 +1,7 @@
 Test cases
 ==========
 
-Every folder here is one test case for the top-level testbench. The cases in the table below are written by ``model/gen_cases.py`` from the reference model in ``model/rawang_model.py`` and are never edited by hand. Running ``python3 model/gen_cases.py`` from the repository root regenerates all of them, and a rerun gives byte-identical files because every random choice comes from a fixed seed. The folders whose names start with ``tb_`` hold small bring-up cases that are written by hand.
+Every folder here is one test case for the top-level testbench. The cases in the table below are written by ``model/gen_cases.py`` from the reference model in ``model/rawang_model.py`` and are never edited by hand. Running ``python3 model/gen_cases.py`` from the repository root regenerates all of them, and a rerun gives byte-identical files because every random choice comes from a fixed seed. The folders whose names start with ``tb_`` hold small bring-up cases that are written by hand. The testbench reads the folders from ``tests/cases`` under the folder it runs in, or from the folder that ``+cases=`` names.
 
 Each file is a plain ``$readmemh`` file with one hex word per line. Its first line is a comment that names the writer, which is ``// generated by model/gen_cases.py; do not edit`` for generated cases.
 
@@ -142,6 +142,10 @@
      - random legal programs with row transfers by immediate, address generator and scalar register, relative word addresses, scalar operations, short loops and forward jumps, checked by read-back and by the counters
    * - ``random_l4``
      - a random program at ``LANES`` = 4 with random ``half``
+   * - ``saturation``
+     - release 1.1: the write-back clamp and accumulator saturation of each lane alone, exact limits, sticky bits, clears by writes of 1 and by START (``sat_flags`` run)
+   * - ``saturation_l4``
+     - release 1.1: the same at ``LANES`` = 4 for both values of ``half``, with the other half holding values that would saturate
 
 Timing of STATUS.DRAINED
 ------------------------
@@ -171,6 +175,55 @@
 
 The check uses only the ports. The sign-off bench may not refer to signals inside the design, and the mutant check simulates a flattened netlist without internal names, so a check of the sequencer's issue signal could not be built there.
 
+Timing of SAT_FLAGS
+-------------------
+
+The ``sat_flags`` run plays the generated case ``saturation`` first. It clamps the write-back of each lane alone and saturates each lane's accumulators alone, with MAC and MSU and both signs, and reads ``SAT_FLAGS`` once STATUS shows DRAINED. Write-backs and sums that land exactly on a limit, sums that saturate without ``wb`` and clamping values without ``sat`` set nothing. The sticky bits are then checked against writes of 0, writes of 1 to set, clear and missing bits, PERF_CLEAR, RESUME, STEP and START, and against a START that is ignored while a program is held on the input ring. The run then checks the cycle timing and the resets below from the ports.
+
+The testbench then locks ``hclk`` to exactly three ``core_clk`` periods, so that every host access reaches the core a fixed number of cycles after the one before it. Control word 255 adds 1 to accumulator 1, which is at its limit, and writes it back with ``sat``, so it sets every flag of both kinds. Up to 51 words that only load operand A and never stall come before it, and ``START_PC`` chooses how many of them run. Each trial writes START and then, in the next transfer, the probe. A STATUS probe shows RUNNING only if it reaches the core no later than the issue cycle t of word 255, so the fewest leading words at which it shows RUNNING place the probe in t, and each word fewer moves it one cycle later. The run checks t to t+10:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 22 22 22
+
+   * - probe
+     - t to t+5
+     - t+6
+     - t+7 to t+10
+   * - read of ``SAT_FLAGS``
+     - 0
+     - accumulator flags
+     - all flags
+   * - write of ones, flags after the run
+     - all flags
+     - write-back flags
+     - 0
+   * - write of 0, flags after the run (t+5 to t+7)
+     - all flags
+     - all flags
+     - all flags
+
+A write in t+5 meets the setting event of the accumulator flags and one in t+6 that of the write-back flags, so these bits must stay set. This assumes that a write reaches the core in the same cycle as a read made in its place, since both cross on the same path. At the end the probe in t and in t+1 is repeated, to show that the crossing latency did not move during the sweep. On the release 1.1 RTL the probe falls in t with 17 leading words.
+
+Words 199 to 203 set the accumulator flags of every lane and then run for about 4,100 cycles. While they run, a write of 0 and a START change nothing, and a write of 1 clears only its bit. ``hresetn`` is then pulsed for five cycles with a read of ``SAT_FLAGS`` queued for the first cycle after it, which must return the flags, and the program must still be running. In a second run ``core_rst_n`` falls. ``SAT_FLAGS`` is read back to back from the first ``hclk`` cycle after the pin rises, and every read must be ERROR or 0. A read four ``hclk`` cycles after the rise must be OKAY and 0.
+
+These designs were run in scratch builds:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - design
+     - ``sat_flags``
+   * - release 1.0 RTL
+     - fails at its first read, ``ID: expected 0x524402 with 8 or 4 lanes, seen 0x52440108``. With that check taken out of a scratch copy of the testbench, it fails at the first lane, ``host.hex word 553, read 0x000a0 (SAT_FLAGS): expected 0x00000001 under mask 0xffffffff, seen 0x00000000``.
+   * - a clear wins over a set in the same cycle
+     - passes the case and fails ``SAT_FLAGS after a write of ones reaching the core in cycle t+5: expected 0xffff, seen 0x00ff``
+   * - both kinds of flag set one cycle late
+     - passes the case and fails ``SAT_FLAGS read reaching the core in cycle t+6 of a saturating word issued in t: expected 0xff00, seen 0x0000``
+
+The sign-off command builds the testbench with 8 lanes only, so the 4-lane flags are checked by the model tests and the generated case ``saturation_l4``, which no bench run plays. The ``sat_flags`` run also passes in the four-state simulator.
+
 Stream ports at a core reset
 ----------------------------
 
@@ -220,3 +273,5 @@
 - The DRAINED check assumes that the input stream writes a row a fixed number of cycles after its fourth beat, so that the rows are written seven cycles apart. The specification implies this but gives no latency.
 - DRAINED is checked against the issue of a HALT word held on the input ring. After STEP, after HALT written to ``CTRL`` and after a split word it is checked only as the end state of a program (POLL of HALTED and DRAINED).
 - The testbench cannot tell which cycle of the window a read fell on, only how many reads fell inside it.
+- The timing of ``SAT_FLAGS`` is checked at one phase of ``hclk`` against ``core_clk``, and only for a word that sets both kinds in every lane at once after START. A lane alone, a word after RESUME or STEP, and a held or split word are checked only by the value after DRAINED.
+- The check of a set and a clear in the same cycle rests on writes and reads reaching the core in the same cycle. A design whose writes cross one cycle earlier than its reads and whose clear wins would pass it.
