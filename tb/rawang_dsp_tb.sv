`timescale 1ns/1ps

// Self-checking top-level testbench of the Rawang-DSP cluster
module rawang_dsp_tb;
  import rawang_tb_pkg::*;

  localparam int        HOST_WORDS = 65536;
  localparam bit [31:0] ID_VALUE = 32'h5244_0108;
  localparam int        WAIT_OUT_LIMIT = 200000;
  localparam int        POLL_LIMIT = 20000;
  localparam int        DRAIN_LIMIT = 200000;
  localparam int        QUIET_CYCLES = 200;
  localparam real       RESET_DRIVE_NS = 0.2;
  localparam real       HCLK_PHASE_NS = 0.73;
  localparam real       HCLK_HALF_NS = 1.667;

  // Clocks
  real     core_period_ns;
  real     core_high_ns;
  real     core_low_ns;
  realtime core_rise_time = -1.0;
  logic    core_clk;
  logic    hclk;
  longint  core_cycles;
  longint  hclk_cycles;

  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    core_clk = 0;
    forever begin
      #(core_low_ns);
      core_rise_time = $realtime;
      core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  // hclk runs at 3.334 ns so that its phase against a 1.111 ns core_clk drifts by 1 ps a cycle
  initial begin
    hclk = 0;
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1;
      #(HCLK_HALF_NS) hclk = 0;
      #(HCLK_HALF_NS);
    end
  end

  initial core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  initial hclk_cycles = 0;
  always @(posedge hclk) hclk_cycles++;

  // Device under test
  logic         core_rst_n = 0;
  logic         hresetn = 0;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         hsel;
  logic [16:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  rawang_dsp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  ahb_master host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  axis_source source (
    .core_clk (core_clk),
    .tdata    (s_axis_tdata),
    .tvalid   (s_axis_tvalid),
    .tready   (s_axis_tready)
  );

  axis_sink sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready)
  );

  // Stream ports under core reset
  // Edge n is the nth core_clk rising edge after the pin changes, so the ports are quiet on edges 3 after the fall to 2 after the rise.
  realtime reset_pin_time = -1.0;
  int      edges_since_fall = 0;
  int      edges_since_rise = 0;
  bit      stream_ports_defined = 0;
  bit      input_moved = 0;
  bit      ready_at_fall = 0;
  int      ready_falls = 0;

  // A pin change in the time step of a rising edge is caught from both sides, since the two processes
  // may run in either order within it.
  always @(core_rst_n) begin
    if (core_rise_time == $realtime)
      bench_fail("core_rst_n changed in the time step of a core_clk rising edge, which leaves the edge count undefined");
    reset_pin_time = $realtime;
    if (core_rst_n === 1'b0) begin
      edges_since_fall = 0;
      ready_at_fall = stream_ports_defined && s_axis_tready === 1'b1 && !input_moved;
    end
    else if (core_rst_n === 1'b1) begin
      if (edges_since_fall < 4)
        bench_fail($sformatf("core_rst_n held low for %0d core_clk edges, expected at least 4", edges_since_fall));
      edges_since_rise = 0;
    end
  end

  always @(posedge core_clk) begin
    bit    quiet;
    string when;

    if (reset_pin_time == $realtime)
      bench_fail("core_rst_n changed in the time step of a core_clk rising edge, which leaves the edge count undefined");
    if (!core_rst_n) begin
      edges_since_fall++;
      when = $sformatf("on core_clk edge %0d after core_rst_n fell", edges_since_fall);
      quiet = edges_since_fall >= 3;
      if (edges_since_fall == 2)
        stream_ports_defined = 1;
    end
    else begin
      if (edges_since_rise < 4)
        edges_since_rise++;
      when = $sformatf("on core_clk edge %0d after core_rst_n rose", edges_since_rise);
      quiet = edges_since_rise <= 2;
    end

    if (quiet && s_axis_tvalid && s_axis_tready)
      bench_fail($sformatf("s_axis handshake %s, expected none from the third edge after the fall to the second after the rise", when));
    if (quiet && m_axis_tvalid && m_axis_tready)
      bench_fail($sformatf("m_axis handshake %s, expected none from the third edge after the fall to the second after the rise", when));

    input_moved = s_axis_tvalid && s_axis_tready;
    if (!core_rst_n && edges_since_fall == 1 && input_moved)
      ready_at_fall = 0;
  end

  // Level in reset, checked once a cycle since the ports may only change on rising edges
  always @(negedge core_clk) begin
    if ((core_rst_n ? edges_since_rise < 2 : edges_since_fall >= 2)
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      bench_fail($sformatf("core in reset (core_rst_n %b, %0d edges since the fall, %0d since the rise): expected s_axis_tready 0 and m_axis_tvalid 0, seen %b and %b",
                           core_rst_n, edges_since_fall, edges_since_rise, s_axis_tready, m_axis_tvalid));

    // A beat taken on the edge before the fall or on the first edge may fill the input buffers, and
    // tready may then fall for that reason alone, so only a fall with the input idle is judged.
    if (!core_rst_n && edges_since_fall == 1 && ready_at_fall) begin
      ready_falls++;
      if (s_axis_tready !== 1'b1)
        bench_fail("s_axis_tready fell on the first core_clk edge after core_rst_n fell with no beat taken, expected it high until the second edge");
    end

    if (core_rst_n && edges_since_rise == 3 && s_axis_tready !== 1'b1)
      bench_fail($sformatf("s_axis_tready %b after the third core_clk edge after core_rst_n rose, expected 1", s_axis_tready));
  end

  // Armed at the second edge with the pin low, because the outputs are undefined before it and the
  // simulator may settle them from a random start at any time until then.
  always @(s_axis_tready)
    if (stream_ports_defined && $realtime != core_rise_time)
      bench_fail($sformatf("s_axis_tready changed to %b away from a core_clk rising edge (last edge at %.3f ns)",
                           s_axis_tready, core_rise_time));

  always @(m_axis_tvalid)
    if (stream_ports_defined && $realtime != core_rise_time)
      bench_fail($sformatf("m_axis_tvalid changed to %b away from a core_clk rising edge (last edge at %.3f ns)",
                           m_axis_tvalid, core_rise_time));

  // Watchdog
  int script_word = -1;

  initial begin
    longint limit_ns;

    limit_ns = 300000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    bench_fail($sformatf("watchdog: run still going after %0d ns (%0d of %0d beats out, %0d host accesses done, host.hex word %0d)",
                         limit_ns, sink.received, sink.count, host.completed, script_word));
  end

  // Case files
  string        test_name;
  string        case_name;
  string        case_dir;
  logic [127:0] host_script[HOST_WORDS];
  logic [31:0]  meta[8];

  task automatic load_case();
    string path;
    int    file;

    case_dir = {"tests/cases/", case_name};
    path = {case_dir, "/host.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      bench_fail($sformatf("cannot open %s", path));
    $fclose(file);
    foreach (host_script[word])
      host_script[word] = {16'hFFFF, 112'h0};
    $readmemh(path, host_script);

    path = {case_dir, "/meta.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      bench_fail($sformatf("cannot open %s", path));
    $fclose(file);
    meta = '{default: 0};
    $readmemh(path, meta);

    source.load({case_dir, "/in.hex"}, int'(meta[0]));
    sink.load({case_dir, "/out.hex"}, int'(meta[1]));
    $display("%t case %s: %0d beats in, %0d beats out, valid gap %0d, ready gap %0d",
             $realtime, case_dir, source.count, sink.count, meta[0], meta[1]);
  endtask

  // Host access helpers
  semaphore bus_lock = new(1);

  function automatic host_request_t access(bit write, bit [31:0] addr, bit [31:0] data, response_t response);
    host_request_t request;

    request.write = write;
    request.addr = addr[16:0];
    request.wdata = write ? data : 32'h0;
    request.size = 3'd2;
    request.select = 1;
    request.idle_before = 0;
    request.response = response;
    request.check_data = 0;
    request.exact = 0;
    request.expect_data = 0;
    request.mask = 0;
    request.script_word = -1;
    return request;
  endfunction

  function automatic host_request_t read_expect(bit [31:0] addr, bit [31:0] data, bit [31:0] mask,
                                                response_t response);
    host_request_t request;

    request = access(0, addr, 0, response);
    request.check_data = 1;
    request.expect_data = data;
    request.mask = mask;
    request.exact = mask == 32'hFFFF_FFFF;
    return request;
  endfunction

  task automatic host_write(bit [31:0] addr, bit [31:0] data, response_t response = RESPONSE_OKAY);
    host_result_t result;

    host.wait_done(host.submit(access(1, addr, data, response)), result);
  endtask

  task automatic host_read(bit [31:0] addr, output bit [31:0] data);
    host_result_t result;

    host.wait_done(host.submit(access(0, addr, 0, RESPONSE_OKAY)), result);
    data = result.rdata;
  endtask

  task automatic host_check(bit [31:0] addr, bit [31:0] data, bit [31:0] mask = 32'hFFFF_FFFF);
    host_result_t result;

    host.wait_done(host.submit(read_expect(addr, data, mask, RESPONSE_OKAY)), result);
  endtask

  task automatic host_poll(bit [31:0] addr, bit [31:0] data, bit [31:0] mask, int word);
    host_result_t  result;
    host_request_t request;
    longint        start;

    start = hclk_cycles;
    request = access(0, addr, 0, RESPONSE_OKAY);
    request.script_word = word;
    forever begin
      host.wait_done(host.submit(request), result);
      if ((result.rdata & mask) == (data & mask))
        return;
      if (hclk_cycles - start > longint'(POLL_LIMIT))
        bench_fail($sformatf("host.hex word %0d, poll %s: expected 0x%08h under mask 0x%08h within %0d hclk cycles, seen 0x%08h",
                             word, describe(0, addr), data, mask, POLL_LIMIT, result.rdata));
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_beats(int beats, string what);
    int cycles;

    cycles = 0;
    while (sink.received < beats) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_OUT_LIMIT)
        bench_fail($sformatf("%s: expected %0d output beats within %0d core cycles, seen %0d",
                             what, beats, WAIT_OUT_LIMIT, sink.received));
    end
  endtask

  // PERF_CYCLES of a run from START to a HALT word against its words, stalls and jumps
  task automatic check_perf_identity(int jumps, bit [3:0] nonzero, int word);
    bit [31:0] counter[PERF_COUNT];
    longint    expected;
    string     stalls[4] = '{"PERF_STALL_VWR", "PERF_STALL_SPLIT", "PERF_STALL_IN", "PERF_STALL_OUT"};

    for (int index = 0; index < PERF_COUNT; index++) begin
      host_read(REG_PERF_BASE + 32'(4 * index), counter[index]);
      $display("%t perf %s %0d", $realtime, register_name(REG_PERF_BASE + 32'(4 * index)), counter[index]);
    end

    expected = 2 + longint'(counter[2]) + 2 * longint'(jumps);
    for (int stall = 0; stall < 4; stall++) begin
      expected += longint'(counter[3 + stall]);
      if (nonzero[stall] && counter[3 + stall] == 0)
        bench_fail($sformatf("host.hex word %0d: expected %s above 0, seen 0", word, stalls[stall]));
    end
    if (longint'(counter[0]) != expected)
      bench_fail($sformatf("host.hex word %0d: expected PERF_CYCLES %0d (2 + words + stalls + 2 x %0d jumps), seen %0d",
                           word, expected, jumps, counter[0]));
  endtask

  // Flags: idle cycle before, other size, unaligned address
  function automatic void apply_flags(ref host_request_t request, input bit [15:0] flags, input int word);
    request.idle_before = flags[0];
    if (flags[1])
      request.size = flags[6:4];
    if (flags[2])
      request.addr = request.addr + 17'd2;
    request.script_word = word;
  endfunction

  // Host script
  task automatic run_script();
    bit [15:0]     op;
    bit [15:0]     flags;
    bit [31:0]     addr;
    bit [31:0]     data;
    bit [31:0]     mask;
    host_request_t request;
    host_result_t  result;

    for (int word = 0; word < HOST_WORDS; word++) begin
      {op, flags, addr, data, mask} = host_script[word];
      bus_lock.get(1);
      script_word = word;

      case (op)
        OP_END: begin
          host.drain();
          bus_lock.put(1);
          $display("%t host script ended after %0d words", $realtime, word);
          return;
        end

        OP_WRITE, OP_WRITE_ERR: begin
          request = access(1, addr, data, op == OP_WRITE ? RESPONSE_OKAY : RESPONSE_ERROR);
          apply_flags(request, flags, word);
          void'(host.submit(request));
        end

        OP_READ, OP_READ_ERR: begin
          if (op == OP_READ)
            request = read_expect(addr, data, mask, RESPONSE_OKAY);
          else
            request = access(0, addr, 0, RESPONSE_ERROR);
          request.exact = 0;
          apply_flags(request, flags, word);
          void'(host.submit(request));
        end

        OP_EXPECT_PERF: begin
          request = read_expect(addr, data, 32'hFFFF_FFFF, RESPONSE_OKAY);
          apply_flags(request, flags, word);
          host.wait_done(host.submit(request), result);
          $display("%t perf %s %0d", $realtime, register_name(addr), result.rdata);
        end

        OP_POLL: begin
          host.drain();
          if (flags[0])
            wait_hclk(1);
          host_poll(addr, data, mask, word);
        end

        OP_WAIT: begin
          host.drain();
          bus_lock.put(1);
          wait_hclk(int'(data));
          bus_lock.get(1);
        end

        OP_WAIT_OUT: begin
          host.drain();
          bus_lock.put(1);
          wait_beats(int'(data), $sformatf("host.hex word %0d, wait for output", word));
          bus_lock.get(1);
        end

        OP_IDLE_CHECK: begin
          host.drain();
          if (sink.received > int'(data))
            bench_fail($sformatf("host.hex word %0d, idle check: expected at most %0d output beats, seen %0d",
                                 word, data, sink.received));
        end

        OP_PERF_IDENTITY: begin
          host.drain();
          check_perf_identity(int'(data), mask[3:0], word);
        end

        OP_GATE: begin
          host.drain();
          if (addr > 1)
            bench_fail($sformatf("host.hex word %0d, gate: stream %0d is neither 0 (s_axis) nor 1 (m_axis)", word, addr));
          if (addr == 0)
            source.set_gate(data == NO_GATE ? -1 : longint'(data));
          else
            sink.set_gate(data == NO_GATE ? -1 : longint'(data));
        end

        default:
          bench_fail($sformatf("host.hex word %0d: unknown operation 0x%04h (a script must end with END)", word, op));
      endcase

      bus_lock.put(1);
    end
    bench_fail("host script has no END");
  endtask

  task automatic start_streams();
    source.enabled = 1;
    sink.enabled = 1;
  endtask

  task automatic finish_streams();
    int cycles;

    cycles = 0;
    while (sink.received < sink.count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > DRAIN_LIMIT)
        bench_fail($sformatf("m_axis: expected %0d beats, seen %0d, %0d core cycles after the host script ended",
                             sink.count, sink.received, DRAIN_LIMIT));
    end
    wait_core(QUIET_CYCLES);
    $display("%t all %0d output beats matched, none extra within %0d cycles", $realtime, sink.count, QUIET_CYCLES);
  endtask

  task automatic pass();
    $display("%t %0d host accesses OKAY, %0d ERROR, %0d beats in, %0d beats out",
             $realtime, host.okay_count, host.error_count, source.accepted, sink.received);
    $display("BENCH PASS");
    $finish;
  endtask

  // Power-up: both resets are low from time 0
  task automatic power_on();
    wait_hclk(6);
    #(RESET_DRIVE_NS) hresetn = 1;
    @(posedge core_clk);
    #(core_period_ns * 0.37) core_rst_n = 1;
    wait_hclk(4);
  endtask

  task automatic halt_sequencer();
    host_write(REG_CTRL, CTRL_HALT);
    host_poll(REG_STATUS, STATUS_HALTED, STATUS_HALTED, -1);
  endtask

  // Throughput figure and counters of the workload
  task automatic report_performance();
    int        first;
    int        last;
    longint    cycles;
    real       ops_per_cycle;
    bit [31:0] counter;

    first = int'(meta[3]);
    last = int'(meta[4]);
    if (last <= first || last >= sink.count)
      bench_fail($sformatf("meta.hex: steady-state window %0d to %0d does not fit %0d output beats", first, last, sink.count));
    cycles = sink.arrival[last] - sink.arrival[first];
    ops_per_cycle = real'(meta[2]) * real'(last - first) / real'(cycles);

    for (int index = 0; index < PERF_COUNT; index++) begin
      host_read(REG_PERF_BASE + 32'(4 * index), counter);
      $display("%t perf %s %0d", $realtime, register_name(REG_PERF_BASE + 32'(4 * index)), counter);
    end
    $display("%t steady state: beats %0d to %0d in %0d core cycles, %0d SIMD operations a beat",
             $realtime, first, last, cycles, meta[2]);
    $display("FIGURE simd_ops_per_cycle %.4f", ops_per_cycle);
  endtask

  // Transfers the script cannot express
  task automatic host_extras();
    host_request_t request;
    host_result_t  result;
    bit [31:0]     original;
    bit [31:0]     sreg;

    sreg = REG_SREG_BASE + 4;
    halt_sequencer();
    host_read(sreg, original);

    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      request = access(1, sreg, original ^ 32'h0000_A5A5, RESPONSE_ERROR);
      request.size = 3'(size);
      host.wait_done(host.submit(request), result);
      request = access(0, REG_ID, 0, RESPONSE_ERROR);
      request.size = 3'(size);
      host.wait_done(host.submit(request), result);
    end

    request = access(1, sreg, original ^ 32'h0000_5A5A, RESPONSE_OKAY);
    request.select = 0;
    host.wait_done(host.submit(request), result);
    host_check(sreg, original);

    host_write(sreg, original ^ 32'h0000_FFFF);
    host_check(sreg, (original ^ 32'h0000_FFFF) & 32'h0000_FFFF);
    host_write(sreg, original);
    $display("%t host transfers of other sizes and with hsel low checked", $realtime);
  endtask

  // STATUS.DRAINED against the issue cycle of a HALT word
  // The word waits on an empty input ring and row 2 is written seven cycles after row 1, so a read with
  // HALTED and IN_EMPTY was sampled while the word's write-back was still in flight (t+1 to t+6).
  // Each trial moves the rows one core cycle later against the reads.
  localparam int         DRAIN_TRIALS = 28;
  localparam int         DRAIN_MIN_HITS = 6;
  localparam bit [31:0]  DRAIN_ROW = 900;
  localparam bit [31:0]  DRAIN_WORD = 255;

  // Load VWR 0 from the input ring, HALT
  localparam bit [127:0] HALT_POP_WORD = 128'h0000_0000_0C00_0000_0000_0000_0000_0031;

  task automatic poll_drain(int trial, inout int hits);
    bit [31:0] status;

    for (int read = 0; read < 40; read++) begin
      host_read(REG_STATUS, status);
      if (status & STATUS_RUNNING) begin
        if (status & STATUS_DRAINED)
          bench_fail($sformatf("drain trial %0d: STATUS 0x%02h shows DRAINED while RUNNING", trial, status));
      end
      else if (status & STATUS_IN_EMPTY) begin
        hits++;
        if (status & STATUS_DRAINED)
          bench_fail($sformatf("drain trial %0d: STATUS 0x%02h shows DRAINED while IN_EMPTY is still set, so within six cycles of the HALT word's issue",
                               trial, status));
      end
      else begin
        if (!(status & STATUS_DRAINED))
          bench_fail($sformatf("drain trial %0d: STATUS 0x%02h shows row 2 in the ring but no DRAINED, so more than seven cycles after the HALT word's issue",
                               trial, status));
        return;
      end
    end
    bench_fail($sformatf("drain trial %0d: row 2 not in the input ring after 40 STATUS reads", trial));
  endtask

  task automatic check_drain_window();
    int hits;

    host_poll(REG_STATUS, STATUS_HALTED | STATUS_DRAINED, STATUS_HALTED | STATUS_DRAINED, -1);
    host_write(REG_IN_BASE, DRAIN_ROW);
    host_write(REG_IN_HIST, 0);
    host_write(REG_START_PC, DRAIN_WORD);
    for (int quarter = 0; quarter < 4; quarter++)
      host_write(CONTROL_BASE + 16 * DRAIN_WORD + 4 * quarter, HALT_POP_WORD[32 * quarter +: 32]);

    hits = 0;
    for (int trial = 0; trial < DRAIN_TRIALS; trial++) begin
      host_write(REG_IN_LEN, 2);
      host_write(REG_CTRL, CTRL_START);
      fork
        begin
          wait_core(4 + trial);
          source.add_beats(4);
          wait_core(7);
          source.add_beats(4);
        end
        poll_drain(trial, hits);
      join
    end

    if (hits < DRAIN_MIN_HITS)
      bench_fail($sformatf("drain window: %0d STATUS reads in %0d trials fell between the HALT word and row 2, expected at least %0d",
                           hits, DRAIN_TRIALS, DRAIN_MIN_HITS));
    $display("%t DRAINED clear in %0d STATUS reads within six cycles of a HALT word's issue, set in every read after", $realtime, hits);
  endtask

  task automatic run_standard();
    power_on();
    start_streams();
    run_script();
    finish_streams();
    if (test_name == "host")
      host_extras();
    if (test_name == "loops")
      check_drain_window();
    if (meta[2] != 0)
      report_performance();
    pass();
  endtask

  // Register values after a core reset
  task automatic check_reset_values(bit [31:0] skip_addr);
    host_check(REG_ID, ID_VALUE);
    host_check(REG_STATUS, STATUS_HALTED, STATUS_RUNNING | STATUS_HALTED);
    for (bit [31:0] addr = 32'h04; addr < 32'h100; addr += 4)
      if (addr != REG_STATUS && addr != REG_PERF_CLEAR && addr != skip_addr)
        host_check(addr, 0);
  endtask

  task automatic check_control_retained();
    bit [31:0] seen;
    bit [31:0] addr;
    int        words;

    words = 0;
    foreach (host.control_shadow[word]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        addr = CONTROL_BASE + 32'(16 * word + 4 * quarter);
        host_read(addr, seen);
        if (seen != host.control_shadow[word][32 * quarter +: 32])
          bench_fail($sformatf("control word %0d quarter %0d after core reset: expected 0x%08h, seen 0x%08h",
                               word, quarter, host.control_shadow[word][32 * quarter +: 32], seen));
      end
      words++;
    end
    $display("%t %0d control words kept through the core reset", $realtime, words);
  endtask

  // Core reset with an m_axis beat waiting on tready low
  // The beat must stay valid and unchanged on the first two edges after the fall, and the sink judges it
  // there. The input side is let fill up first, so that only m_axis has anything to show at the fall.
  task automatic reset_with_beat_waiting();
    process script;
    int     stalled;

    fork
      begin
        script = process::self();
        run_script();
      end
    join_none

    wait_beats(sink.count / 8, "reset_core, traffic before the first reset");
    bus_lock.get(1);
    host.drain();
    sink.set_gate(sink.received);

    stalled = 0;
    for (int cycle = 0; cycle < 1000 && stalled < 8; cycle++) begin
      @(posedge core_clk);
      stalled = s_axis_tready === 1'b0 ? stalled + 1 : 0;
    end
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    if (!(sink.waiting && m_axis_tvalid && !m_axis_tready && !s_axis_tready))
      bench_fail($sformatf("reset_core: expected an m_axis beat waiting and s_axis stalled before the first reset, seen m_axis_tvalid %b, m_axis_tready %b, s_axis_tready %b",
                           m_axis_tvalid, m_axis_tready, s_axis_tready));

    $display("%t core_rst_n falls with an m_axis beat waiting on tready low and s_axis stalled (%0d beats in, %0d out)",
             $realtime, source.accepted, sink.received);
    core_rst_n = 0;
    wait_core(2);
    #0.1;
    $display("%t the waiting beat stayed on m_axis through the second edge after the fall", $realtime);

    wait_core(8);
    source.restart();
    sink.restart();
    @(negedge core_clk);
    core_rst_n = 1;
    wait_hclk(4);
    script.kill();
    bus_lock.put(1);
  endtask

  // core_rst_n alone in mid-traffic, with a host access in flight
  task automatic run_reset_core();
    process        script;
    host_result_t  result;
    host_result_t  id_result;
    host_result_t  write_result;
    host_result_t  read_result;
    host_result_t  status_result;
    int            in_flight;
    int            id_read;
    int            sreg_write;
    int            sreg_read;
    int            status_read;
    bit            found;
    bit [31:0]     sreg;
    bit [31:0]     expected;
    int            beats_in;
    int            beats_out;
    longint        fall_hclk;
    longint        fall_core;

    sreg = REG_SREG_BASE + 28;
    if (sink.count < 6)
      bench_fail($sformatf("reset_core needs a case with at least 6 output beats, %s has %0d", case_name, sink.count));

    power_on();
    start_streams();
    reset_with_beat_waiting();
    fork
      begin
        script = process::self();
        run_script();
      end
    join_none

    wait_beats(sink.count / 3, "reset_core, traffic before the reset");
    bus_lock.get(1);
    host.drain();
    sink.hold_ready(1);

    // Fall 0.4 of a period after a rising edge with both streams moving, so an output that follows the pin at once is caught
    found = 0;
    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
      in_flight = host.submit(access(0, REG_STATUS, 0, RESPONSE_EITHER));
      while (!host.in_data_phase(in_flight) && host.completed <= in_flight)
        @(negedge core_clk);
      while (host.in_data_phase(in_flight) && !found) begin
        @(posedge core_clk);
        #(core_period_ns * 0.4);
        found = host.in_data_phase(in_flight) && s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready;
      end
      if (!found)
        host.wait_done(in_flight, result);
    end
    if (!found)
      bench_fail("reset_core: found no cycle with a host read in flight and both streams active");

    $display("%t core_rst_n falls with a STATUS read in flight and both streams active (%0d beats in, %0d out)",
             $realtime, source.accepted, sink.received);
    beats_in = source.accepted;
    beats_out = sink.received;
    core_rst_n = 0;
    fall_hclk = hclk_cycles;
    fall_core = core_cycles;

    // Beats may still move on the first two edges and are then dropped
    wait_core(2);
    #0.1;
    $display("%t %0d beats in and %0d out moved on the two edges after the fall", $realtime,
             source.accepted - beats_in, sink.received - beats_out);

    host.wait_done(in_flight, result);
    $display("%t read in flight answered %s", $realtime, response_name(result.error));

    // Refused from three hclk cycles after the fall, staging still open
    wait (hclk_cycles >= fall_hclk + 4);
    host.wait_done(host.submit(access(0, REG_ID, 0, RESPONSE_ERROR)), result);
    host.wait_done(host.submit(access(1, CONTROL_BASE + 16 * 253, 32'h5EED_0000, RESPONSE_OKAY)), result);
    if (core_rst_n !== 1'b0)
      bench_fail("reset_core: core_rst_n rose before the checks under reset were done");
    while (core_cycles < fall_core + 30)
      @(posedge core_clk);

    // Accesses in the first hclk cycle after the pin rises
    @(negedge hclk);
    source.restart();
    sink.restart();
    id_read = host.submit(read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_EITHER));
    sreg_write = host.submit(access(1, sreg, 32'h0000_7777, RESPONSE_EITHER));
    sreg_read = host.submit(access(0, sreg, 0, RESPONSE_EITHER));
    status_read = host.submit(read_expect(REG_STATUS, STATUS_HALTED, STATUS_RUNNING | STATUS_HALTED, RESPONSE_EITHER));
    @(posedge hclk);
    #1.0 core_rst_n = 1;
    $display("%t core_rst_n rises, held for %0d core cycles", $realtime, core_cycles - fall_core);

    host.wait_done(id_read, id_result);
    host.wait_done(sreg_write, write_result);
    host.wait_done(sreg_read, read_result);
    host.wait_done(status_read, status_result);
    $display("%t first accesses after the reset: ID read %s, SREG[7] write %s, SREG[7] read %s, STATUS read %s",
             $realtime, response_name(id_result.error), response_name(write_result.error),
             response_name(read_result.error), response_name(status_result.error));
    expected = write_result.error ? 32'h0 : 32'h0000_7777;
    if (!read_result.error && read_result.rdata != expected)
      bench_fail($sformatf("SREG[7] read after the first write (%s): expected 0x%08h, seen 0x%08h",
                           response_name(write_result.error), expected, read_result.rdata));

    // Every access is served again three hclk cycles after the rise
    wait_hclk(4);
    host_check(sreg, expected);
    check_reset_values(sreg);
    check_control_retained();
    host_write(sreg, 0);

    // Stream restart from the first beat
    script.kill();
    bus_lock.put(1);
    sink.hold_ready(0);
    run_script();
    finish_streams();
    pass();
  endtask

  task automatic pulse_hresetn(int cycles);
    @(posedge hclk);
    #(RESET_DRIVE_NS) hresetn = 0;
    wait_hclk(cycles);
    #(RESET_DRIVE_NS) hresetn = 1;
  endtask

  // hresetn alone in mid-transfer, streams running
  task automatic run_reset_ahb();
    host_result_t  result;
    host_result_t  first_result;
    int            in_flight;
    int            first_write;
    int            first_read;
    int            beats_before;
    bit            script_done;
    bit [31:0]     word_254;
    bit [31:0]     word_255;

    word_254 = CONTROL_BASE + 16 * 254;
    word_255 = CONTROL_BASE + 16 * 255;
    if (sink.count < 8)
      bench_fail($sformatf("reset_ahb needs a case with at least 8 output beats, %s has %0d", case_name, sink.count));

    power_on();
    start_streams();
    script_done = 0;
    fork
      begin
        run_script();
        script_done = 1;
      end
    join_none

    wait_beats(sink.count / 4, "reset_ahb, traffic before the reset");
    bus_lock.get(1);
    host.drain();

    in_flight = host.submit(access(0, REG_STATUS, 0, RESPONSE_EITHER));
    do begin
      @(posedge hclk);
      #0.1;
    end while (!host.in_data_phase(in_flight) && host.completed <= in_flight);
    if (!host.in_data_phase(in_flight))
      bench_fail("reset_ahb: the STATUS read ended before hresetn could fall in its data phase");
    #(RESET_DRIVE_NS - 0.1) hresetn = 0;
    beats_before = sink.received + source.accepted;
    $display("%t hresetn falls with a STATUS read in its data phase", $realtime);

    // Queued now, presented in the first cycle after the release
    first_write = host.submit(access(1, word_254, 32'hA11C_E000, RESPONSE_OKAY));
    first_read = host.submit(read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY));
    wait_hclk(6);
    #(RESET_DRIVE_NS) hresetn = 1;
    if (sink.received + source.accepted == beats_before)
      bench_fail("hresetn low: expected the streams to keep moving, seen no beat on either stream");

    host.wait_done(in_flight, result);
    host.wait_done(first_write, first_result);
    host.wait_done(first_read, first_result);
    $display("%t write and read in the first cycles after hresetn answered OKAY", $realtime);
    bus_lock.put(1);

    wait (script_done);
    finish_streams();

    // The first write after the release reached the staging word
    halt_sequencer();
    host_write(word_254 + 4, 32'hB0B0_0001);
    host_write(word_254 + 8, 32'hC0C0_0002);
    host_write(word_254 + 12, 32'hD0D0_0003);
    for (int quarter = 0; quarter < 4; quarter++)
      host_check(word_254 + 4 * quarter, host.control_shadow[254][32 * quarter +: 32]);

    // Write then read in the first cycle, staging cleared by the reset
    fork
      pulse_hresetn(5);
      begin
        wait (hresetn == 0);
        first_write = host.submit(access(1, word_255 + 12, 32'hE0E0_0004, RESPONSE_OKAY));
        first_read = host.submit(read_expect(word_255 + 12, 32'hE0E0_0004, 32'hFFFF_FFFF, RESPONSE_OKAY));
      end
    join
    host.wait_done(first_write, result);
    host.wait_done(first_read, result);
    for (int quarter = 0; quarter < 3; quarter++)
      host_check(word_255 + 4 * quarter, 0);

    // Read in the first cycle
    fork
      pulse_hresetn(4);
      begin
        wait (hresetn == 0);
        first_read = host.submit(read_expect(word_254, host.control_shadow[254][31:0], 32'hFFFF_FFFF, RESPONSE_OKAY));
      end
    join
    host.wait_done(first_read, result);
    $display("%t staging word cleared by hresetn, accesses in the first cycle served", $realtime);
    pass();
  endtask

  // Minimum core_rst_n pulse during host writes and between quarter writes
  task automatic run_reset_pulse();
    host_result_t result;
    host_result_t write_result;
    host_result_t id_result;
    host_result_t read_result;
    bit [31:0]    sreg;
    bit [31:0]    word_200;
    bit [31:0]    word_201;
    bit [31:0]    word_202;
    bit [31:0]    row_1000;
    bit [31:0]    value;
    int           write;
    int           id_read;
    int           sreg_read;
    int           quarter_read;
    bit [127:0]   original;
    bit [127:0]   updated;
    bit [127:0]   seen;
    longint       rise_hclk;

    sreg = REG_SREG_BASE + 12;
    word_200 = CONTROL_BASE + 16 * 200;
    word_201 = CONTROL_BASE + 16 * 201;
    word_202 = CONTROL_BASE + 16 * 202;
    row_1000 = SCRATCH_BASE + 64 * 1000 + 16;
    power_on();

    // Scratchpad word to be kept through the pulses
    for (int quarter = 0; quarter < 4; quarter++)
      host_write(row_1000 + 4 * quarter, 32'h5C00_0000 + quarter);

    // A rewrite replaces the old word, whatever bits it had set
    for (int quarter = 0; quarter < 4; quarter++)
      host_write(word_202 + 4 * quarter, 32'hFFFF_FFFF);
    for (int quarter = 0; quarter < 4; quarter++)
      host_write(word_202 + 4 * quarter, 32'h0202_0000 + quarter);
    for (int quarter = 0; quarter < 4; quarter++)
      host_check(word_202 + 4 * quarter, 32'h0202_0000 + quarter);

    // Core reset between the second and third quarter writes, falling 1 ps after a core_clk falling edge
    host_write(word_200, 32'h2000_0000);
    host_write(word_200 + 4, 32'h2000_0001);
    @(negedge core_clk);
    #0.001 core_rst_n = 0;
    #(4 * core_period_ns) core_rst_n = 1;
    rise_hclk = hclk_cycles;
    wait (hclk_cycles >= rise_hclk + 4);
    host_write(word_200 + 8, 32'h2000_0002);
    host_write(word_200 + 12, 32'h2000_0003);
    for (int quarter = 0; quarter < 4; quarter++)
      host_check(word_200 + 4 * quarter, 32'h2000_0000 + quarter);
    $display("%t control word written across a core reset kept all four quarters", $realtime);

    // Register write in flight, read right after the pulse
    for (int phase = 0; phase < 16; phase++) begin
      value = 32'h0000_1000 + phase;
      write = host.submit(access(1, sreg, value, RESPONSE_EITHER));
      do begin
        @(posedge hclk);
        #0.1;
      end while (!host.in_data_phase(write) && host.completed <= write);
      #(0.05 + 0.37 * (phase % 8));
      core_rst_n = 0;
      if (phase < 8) begin
        id_read = host.submit(read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_EITHER));
        sreg_read = host.submit(read_expect(sreg, 0, 32'hFFFF_FFFF, RESPONSE_EITHER));
        #(4 * core_period_ns) core_rst_n = 1;
      end
      else begin
        #(4 * core_period_ns) core_rst_n = 1;
        id_read = host.submit(read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_EITHER));
        sreg_read = host.submit(read_expect(sreg, 0, 32'hFFFF_FFFF, RESPONSE_EITHER));
      end
      rise_hclk = hclk_cycles;
      host.wait_done(write, write_result);
      host.wait_done(id_read, id_result);
      host.wait_done(sreg_read, read_result);
      $display("%t pulse %0d: write %s, then ID read %s, SREG[3] read %s",
               $realtime, phase, response_name(write_result.error),
               response_name(id_result.error), response_name(read_result.error));
      wait (hclk_cycles >= rise_hclk + 4);
      host_check(sreg, 0);
      host_check(REG_ID, ID_VALUE);
    end

    // Control-store write in flight: the word is all old or all new
    original = 128'h0BAD_0003_0BAD_0002_0BAD_0001_0BAD_0000;
    updated = 128'h6000_0003_6000_0002_6000_0001_6000_0000;
    for (int phase = 0; phase < 8; phase++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        host_write(word_201 + 4 * quarter, original[32 * quarter +: 32]);
      for (int quarter = 0; quarter < 3; quarter++)
        host_write(word_201 + 4 * quarter, updated[32 * quarter +: 32]);
      write = host.submit(access(1, word_201 + 12, updated[127:96], RESPONSE_EITHER));
      do begin
        @(posedge hclk);
        #0.1;
      end while (!host.in_data_phase(write) && host.completed <= write);
      #(0.05 + 0.37 * phase);
      core_rst_n = 0;
      #(4 * core_period_ns) core_rst_n = 1;
      rise_hclk = hclk_cycles;
      quarter_read = host.submit(access(0, word_201 + 12, 0, RESPONSE_EITHER));
      host.wait_done(write, write_result);
      host.wait_done(quarter_read, read_result);
      wait (hclk_cycles >= rise_hclk + 4);
      for (int quarter = 0; quarter < 4; quarter++)
        host_read(word_201 + 4 * quarter, seen[32 * quarter +: 32]);
      if (seen != updated && !(write_result.error && seen == original))
        bench_fail($sformatf("control word 201 after a pulse during its write (%s): expected %032h%s, seen %032h",
                             response_name(write_result.error), updated,
                             write_result.error ? $sformatf(" or %032h", original) : "", seen));
      if (!read_result.error && read_result.rdata != seen[127:96])
        bench_fail($sformatf("control word 201 quarter 3 read right after the pulse: expected 0x%08h, seen 0x%08h",
                             seen[127:96], read_result.rdata));
    end
    $display("%t control-store writes cut by a pulse left whole words", $realtime);

    for (int quarter = 0; quarter < 4; quarter++)
      host_check(row_1000 + 4 * quarter, 32'h5C00_0000 + quarter);
    for (int quarter = 0; quarter < 4; quarter++)
      host_check(word_200 + 4 * quarter, 32'h2000_0000 + quarter);
    if (ready_falls == 0)
      bench_fail("reset_pulse: no core reset fell with s_axis_tready high and the input idle");
    $display("%t s_axis_tready held through the first edge at %0d core resets", $realtime, ready_falls);

    // Streams after the pulses
    start_streams();
    run_script();
    finish_streams();
    pass();
  endtask

  // Both resets low from time 0
  task automatic run_powerup();
    host_result_t result;
    int           id_read;
    int           staging_write;
    longint       rise_hclk;

    // Stream neighbours stay in reset until core_clk has made two edges with the pin low
    wait_core(2);
    #0.1;
    source.enabled = 1;
    sink.hold_ready(1);

    // AHB out of reset first, core still held
    id_read = host.submit(access(0, REG_ID, 0, RESPONSE_ERROR));
    staging_write = host.submit(access(1, CONTROL_BASE, 32'h0000_0001, RESPONSE_OKAY));
    wait_hclk(8);
    #(RESET_DRIVE_NS) hresetn = 1;
    host.wait_done(id_read, result);
    host.wait_done(staging_write, result);
    wait_core(20);
    if (source.accepted != 0 || sink.received != 0)
      bench_fail("power-up: a stream beat moved while core_rst_n was low");

    // Core out of reset with a read in the first cycle
    @(negedge hclk);
    id_read = host.submit(read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_EITHER));
    @(posedge hclk);
    #1.3 core_rst_n = 1;
    rise_hclk = hclk_cycles;
    host.wait_done(id_read, result);
    $display("%t ID read in the first cycle after core_rst_n rose: %s", $realtime, response_name(result.error));
    wait (hclk_cycles >= rise_hclk + 4);
    check_reset_values(0);

    sink.hold_ready(0);
    start_streams();
    run_script();
    finish_streams();
    pass();
  endtask

  initial begin
    int seed;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      bench_fail("no +test= given");
    case_name = test_name;
    if (test_name == "random") begin
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      case_name = $sformatf("random_%0d", seed);
    end
    if (test_name.substr(0, 5) == "reset_" || test_name == "powerup")
      case_name = "passthrough";
    void'($value$plusargs("case=%s", case_name));
    $display("%t test %s, core_clk period %.3f ns", $realtime, test_name, core_period_ns);
    load_case();

    case (test_name)
      "workload", "host", "hazards", "banks", "arith", "loops", "random":
        run_standard();
      "reset_core":
        run_reset_core();
      "reset_ahb":
        run_reset_ahb();
      "reset_pulse":
        run_reset_pulse();
      "powerup":
        run_powerup();
      default:
        bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
