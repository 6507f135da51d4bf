// Sequencer and interlock testbench: issue timing of short programs

module sequencer_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  int                cycle = 0;

  logic              start = 1'b0;
  logic              resume = 1'b0;
  logic              step = 1'b0;
  logic              halt = 1'b0;
  logic [7:0]        start_pc = 8'd0;
  logic              running;
  logic              drained;
  logic [7:0]        pc;

  logic              fetch_en;
  logic [7:0]        fetch_addr;
  logic [127:0]      fetch_data;
  logic              host_en = 1'b0;
  logic              host_we = 1'b0;
  logic [7:0]        host_addr = 8'd0;
  logic [127:0]      host_wdata = '0;
  logic [127:0]      host_rdata;

  logic [15:0][15:0] sreg;
  logic              sreg_we;
  logic [3:0]        sreg_index;
  logic [15:0]       sreg_wdata;
  logic [3:0][9:0]   agu_row;
  logic [3:0][9:0]   agu_offset;
  logic [3:0]        agu_step;
  logic [3:0]        agu_set;
  logic [9:0]        agu_value;

  logic              in_pop;
  logic [9:0]        in_row;
  logic              in_empty = 1'b0;
  logic              out_push;
  logic [9:0]        out_row;
  logic              out_full = 1'b0;

  logic [3:0]        hz_read;
  logic              hz_load;
  logic [1:0]        hz_load_vwr;
  logic              hz_wb;
  logic [1:0]        hz_wb_vwr;
  logic              hz_issue;
  logic              hz_stall;

  logic              rt_valid;
  logic              rt_store;
  logic [1:0]        rt_vwr;
  logic [9:0]        rt_row;
  logic              op_a_load;
  logic [3:0]        op_a_addr;
  logic              op_b_load;
  logic [3:0]        op_b_addr;
  logic              op_b_bcast;
  logic [2:0]        op_b_lane;
  logic [2:0]        op_a_offset;
  logic              op_valid;
  logic [1:0]        op_code;
  logic              op_wb;
  logic              op_acc;
  logic [1:0]        op_iq;
  logic              op_half;
  logic [3:0]        op_d_addr;
  logic [4:0]        op_shift;
  logic              op_round;
  logic              op_sat;
  logic              perf_word;
  logic              perf_simd;
  logic              perf_split;
  logic              perf_stall_vwr;
  logic              perf_stall_in;
  logic              perf_stall_out;

  control_store u_control_store (
    .clk        (clk),
    .rst        (rst),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_addr),
    .fetch_data (fetch_data),
    .host_en    (host_en),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata)
  );

  sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .resume         (resume),
    .step           (step),
    .halt           (halt),
    .start_pc       (start_pc),
    .running        (running),
    .drained        (drained),
    .pc             (pc),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .fetch_data     (fetch_data),
    .sreg           (sreg),
    .sreg_we        (sreg_we),
    .sreg_index     (sreg_index),
    .sreg_wdata     (sreg_wdata),
    .agu_row        (agu_row),
    .agu_step       (agu_step),
    .agu_set        (agu_set),
    .agu_value      (agu_value),
    .in_pop         (in_pop),
    .in_row         (in_row),
    .in_empty       (in_empty),
    .out_push       (out_push),
    .out_row        (out_row),
    .out_full       (out_full),
    .hz_read        (hz_read),
    .hz_load        (hz_load),
    .hz_load_vwr    (hz_load_vwr),
    .hz_wb          (hz_wb),
    .hz_wb_vwr      (hz_wb_vwr),
    .hz_issue       (hz_issue),
    .hz_stall       (hz_stall),
    .rt_valid       (rt_valid),
    .rt_store       (rt_store),
    .rt_vwr         (rt_vwr),
    .rt_row         (rt_row),
    .op_a_load      (op_a_load),
    .op_a_addr      (op_a_addr),
    .op_b_load      (op_b_load),
    .op_b_addr      (op_b_addr),
    .op_b_bcast     (op_b_bcast),
    .op_b_lane      (op_b_lane),
    .op_a_offset    (op_a_offset),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_wb          (op_wb),
    .op_acc         (op_acc),
    .op_iq          (op_iq),
    .op_half        (op_half),
    .op_d_addr      (op_d_addr),
    .op_shift       (op_shift),
    .op_round       (op_round),
    .op_sat         (op_sat),
    .perf_word      (perf_word),
    .perf_simd      (perf_simd),
    .perf_split     (perf_split),
    .perf_stall_vwr (perf_stall_vwr),
    .perf_stall_in  (perf_stall_in),
    .perf_stall_out (perf_stall_out)
  );

  hazard u_hazard (
    .clk      (clk),
    .rst      (rst),
    .read     (hz_read),
    .load     (hz_load),
    .load_vwr (hz_load_vwr),
    .wb       (hz_wb),
    .wb_vwr   (hz_wb_vwr),
    .issue    (hz_issue),
    .stall    (hz_stall)
  );

  scalar_rf u_scalar_rf (
    .clk        (clk),
    .rst        (rst),
    .seq_we     (sreg_we),
    .seq_index  (sreg_index),
    .seq_wdata  (sreg_wdata),
    .host_we    (1'b0),
    .host_index (4'd0),
    .host_wdata (16'd0),
    .sreg       (sreg)
  );

  agu u_agu (
    .clk         (clk),
    .rst         (rst),
    .agu_base    ({10'd0, 10'd0, 10'd0, 10'd100}),
    .agu_stride  ({10'd0, 10'd0, 10'd0, 10'd3}),
    .agu_len     ({11'd0, 11'd0, 11'd0, 11'd5}),
    .host_set    (4'd0),
    .host_value  (10'd0),
    .seq_step    (agu_step),
    .seq_set     (agu_set),
    .seq_value   (agu_value),
    .agu_offset  (agu_offset),
    .agu_row     (agu_row),
    .in_base     (10'd200),
    .in_len      (11'd4),
    .in_restart  (1'b0),
    .in_pop      (in_pop),
    .in_row      (in_row),
    .out_base    (10'd300),
    .out_len     (11'd4),
    .out_restart (1'b0),
    .out_push    (out_push),
    .out_row     (out_row)
  );

  always #1 clk = ~clk;

  // Issue log
  // Each entry is the cycle since the start pulse, the word address and
  // the strobes seen on the issue registers in the following cycle.
  int   start_cycle;
  int   log_cycle[$];
  int   log_pc[$];
  int   log_strobes[$];
  int   log_row[$];
  int   log_a_addr[$];
  int   running_cycles;
  int   perf_words;
  int   perf_splits;
  int   perf_stalls;
  logic issued_last;
  int   passed = 0;
  int   failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      running_cycles <= running_cycles + 1;
    end
    perf_words <= perf_words + int'(perf_word);
    perf_splits <= perf_splits + int'(perf_split);
    perf_stalls <= perf_stalls + int'(perf_stall_vwr) + int'(perf_stall_in) + int'(perf_stall_out);
    if (u_sequencer.issue) begin
      log_cycle.push_back(cycle - start_cycle);
      log_pc.push_back(int'(u_sequencer.is_pc));
    end
    if (issued_last) begin
      log_strobes.push_back({28'd0, rt_valid, op_a_load, op_b_load, op_valid});
      log_row.push_back(int'(rt_row));
      log_a_addr.push_back(int'(op_a_addr));
    end
    issued_last <= u_sequencer.issue;
  end

  // Control word fields
  function automatic logic [127:0] load_row(int vwr, int row);
    logic [127:0] word = '0;
    word[1:0] = 2'd1;
    word[3:2] = 2'(vwr);
    word[22:13] = 10'(row);
    return word;
  endfunction

  function automatic logic [127:0] store_row(int vwr, int row);
    logic [127:0] word = '0;
    word[1:0] = 2'd2;
    word[3:2] = 2'(vwr);
    word[22:13] = 10'(row);
    return word;
  endfunction

  function automatic logic [127:0] ring(logic [127:0] transfer);
    logic [127:0] word = transfer;
    word[5:4] = 2'd3;
    return word;
  endfunction

  function automatic logic [127:0] by_agu(logic [127:0] transfer, int agu);
    logic [127:0] word = transfer;
    word[5:4] = 2'd1;
    word[7:6] = 2'(agu);
    word[12] = 1'b1;
    return word;
  endfunction

  function automatic logic [127:0] operand_a(int address);
    logic [127:0] word = '0;
    word[31] = 1'b1;
    word[35:32] = 4'(address);
    return word;
  endfunction

  function automatic logic [127:0] operand_b(int address);
    logic [127:0] word = '0;
    word[37] = 1'b1;
    word[41:38] = 4'(address);
    return word;
  endfunction

  function automatic logic [127:0] relative_a(int sreg_index);
    logic [127:0] word = '0;
    word[36] = 1'b1;
    word[58:55] = 4'(sreg_index);
    return word;
  endfunction

  function automatic logic [127:0] simd(int op);
    logic [127:0] word = '0;
    word[25:24] = 2'(op);
    return word;
  endfunction

  function automatic logic [127:0] writeback(int address);
    logic [127:0] word = '0;
    word[26] = 1'b1;
    word[53:50] = 4'(address);
    return word;
  endfunction

  function automatic logic [127:0] set_sreg(int index, int value);
    logic [127:0] word = '0;
    word[69:68] = 2'd1;
    word[73:70] = 4'(index);
    word[89:74] = 16'(value);
    return word;
  endfunction

  function automatic logic [127:0] add_sreg(int index, int value);
    logic [127:0] word = '0;
    word[69:68] = 2'd2;
    word[73:70] = 4'(index);
    word[89:74] = 16'(value);
    return word;
  endfunction

  function automatic logic [127:0] loop(int level, int first, int last, int count);
    logic [127:0] word = '0;
    word[91:90] = 2'd1;
    word[93:92] = 2'(level);
    word[101:94] = 8'(first);
    word[109:102] = 8'(last);
    word[121:110] = 12'(count);
    return word;
  endfunction

  function automatic logic [127:0] jump(int target);
    logic [127:0] word = '0;
    word[91:90] = 2'd2;
    word[101:94] = 8'(target);
    return word;
  endfunction

  function automatic logic [127:0] halt_word();
    logic [127:0] word = '0;
    word[91:90] = 2'd3;
    return word;
  endfunction

  // Host side
  task automatic write_word(int address, logic [127:0] word);
    @(negedge clk);
    host_en = 1'b1;
    host_we = 1'b1;
    host_addr = 8'(address);
    host_wdata = word;
    @(negedge clk);
    host_en = 1'b0;
    host_we = 1'b0;
  endtask

  task automatic clear_log();
    log_cycle.delete();
    log_pc.delete();
    log_strobes.delete();
    log_row.delete();
    log_a_addr.delete();
    running_cycles = 0;
    perf_words = 0;
    perf_splits = 0;
    perf_stalls = 0;
  endtask

  task automatic pulse(input int which);
    @(negedge clk);
    start = (which == 0);
    resume = (which == 1);
    step = (which == 2);
    halt = (which == 3);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    resume = 1'b0;
    step = 1'b0;
    halt = 1'b0;
  endtask

  task automatic wait_halted();
    int limit = 0;
    while (running && limit < 500) begin
      @(negedge clk);
      limit++;
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic run(int first);
    clear_log();
    start_pc = 8'(first);
    pulse(0);
    wait_halted();
  endtask

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic string trace();
    string text = "";
    foreach (log_pc[i]) begin
      text = {text, $sformatf(" %0d@%0d", log_pc[i], log_cycle[i])};
    end
    return text;
  endfunction

  task automatic check_trace(string name, int pcs[], int cycles[]);
    logic same = (log_pc.size() == pcs.size());
    foreach (pcs[i]) begin
      if (same && (log_pc[i] != pcs[i] || log_cycle[i] != cycles[i])) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      $display("%s: issued%s", name, trace());
    end
    check({name, " issue trace"}, same);
  endtask

  // Every running cycle is a fetch cycle, an issue, a held cycle or a jump bubble.
  task automatic check_identity(string name, int jumps);
    logic same = (running_cycles == 2 + perf_words + perf_splits + perf_stalls + 2 * jumps);
    if (!same) begin
      $display("%s: %0d running cycles, %0d words, %0d split, %0d held", name, running_cycles,
               perf_words, perf_splits, perf_stalls);
    end
    check({name, " cycle identity"}, same);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Load-to-use, write-back-to-use and load after write-back
    write_word(0, load_row(1, 3));
    write_word(1, operand_a(4));
    write_word(2, simd(1) | writeback(8));
    write_word(3, operand_b(9));
    write_word(4, simd(0) | writeback(0));
    write_word(5, load_row(0, 1));
    write_word(6, halt_word());
    run(0);
    check_trace("interlocks", '{0, 1, 2, 3, 4, 5, 6}, '{3, 6, 7, 13, 14, 18, 19});
    check_identity("interlocks", 0);
    check("interlocks PC", pc == 8'd7);
    check("interlocks drained", drained);

    // Split issue: store, A and B with the operation
    write_word(10, store_row(2, 5) | operand_a(8) | operand_b(9) | simd(1));
    write_word(11, store_row(1, 6) | operand_a(4) | operand_b(8) | simd(2));
    write_word(12, operand_a(0) | operand_b(0) | simd(2));
    write_word(13, operand_a(0) | operand_b(1) | simd(2));
    write_word(14, load_row(3, 7) | operand_a(12) | operand_b(13) | simd(2));
    write_word(15, halt_word());
    run(10);
    check_trace("split", '{10, 10, 10, 11, 11, 12, 13, 13, 14, 14, 15},
                '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13});
    check("split strobes",
          log_strobes.size() == 11 && log_strobes[0] == 4'b1000 && log_strobes[1] == 4'b0100 &&
          log_strobes[2] == 4'b0011 && log_strobes[3] == 4'b1000 && log_strobes[4] == 4'b0111 &&
          log_strobes[5] == 4'b0111 && log_strobes[6] == 4'b0100 && log_strobes[7] == 4'b0011 &&
          log_strobes[8] == 4'b0100 && log_strobes[9] == 4'b1011);
    check_identity("split", 0);

    // Zero-overhead loop
    write_word(20, loop(0, 23, 25, 3));
    for (int i = 21; i <= 25; i++) begin
      write_word(i, '0);
    end
    write_word(26, halt_word());
    run(20);
    check_trace("loop", '{20, 21, 22, 23, 24, 25, 23, 24, 25, 23, 24, 25, 26},
                '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    check_identity("loop", 0);

    // Two levels on one end, the inner one armed again from the outer body
    write_word(30, loop(0, 31, 35, 2));
    write_word(31, loop(1, 34, 35, 3));
    for (int i = 32; i <= 35; i++) begin
      write_word(i, '0);
    end
    write_word(36, halt_word());
    run(30);
    check_trace("shared end",
                '{30, 31, 32, 33, 34, 35, 34, 35, 34, 35, 31, 32, 33, 34, 35, 34, 35, 34, 35, 36},
                '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22});

    // One-word body, and a count of 1
    write_word(40, loop(3, 43, 43, 4));
    write_word(41, '0);
    write_word(42, '0);
    write_word(43, '0);
    write_word(44, loop(2, 47, 47, 1));
    write_word(45, '0);
    write_word(46, '0);
    write_word(47, '0);
    write_word(48, halt_word());
    run(40);
    check_trace("short loops", '{40, 41, 42, 43, 43, 43, 43, 44, 45, 46, 47, 48},
                '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14});
    check("short loops PC", pc == 8'd49);

    // Jump with its two bubbles
    write_word(50, jump(55));
    for (int i = 51; i <= 54; i++) begin
      write_word(i, halt_word());
    end
    write_word(55, '0);
    write_word(56, halt_word());
    run(50);
    check_trace("jump", '{50, 55, 56}, '{3, 6, 7});
    check_identity("jump", 1);

    // Scalar register forwarded into the next word's relative address
    write_word(60, set_sreg(2, 4));
    write_word(61, store_row(1, 9) | operand_a(0) | relative_a(2));
    write_word(62, halt_word());
    run(60);
    check_trace("forwarding", '{60, 61, 61, 62}, '{3, 4, 5, 6});
    check("forwarding address", log_a_addr.size() == 4 && log_a_addr[2] == 4);

    // Back-to-back scalar updates: set, add, then a relative read
    write_word(80, set_sreg(3, 6));
    write_word(81, add_sreg(3, 3));
    write_word(82, store_row(2, 9) | operand_a(0) | relative_a(3));
    write_word(83, halt_word());
    run(80);
    check_trace("forwarding chain", '{80, 81, 82, 82, 83}, '{3, 4, 5, 6, 7});
    check("forwarding chain address", log_a_addr.size() == 5 && log_a_addr[3] == 9 && sreg[3] == 16'd9);

    // Row addresses from a generator and the rings
    write_word(64, by_agu(load_row(0, 0), 0));
    write_word(65, by_agu(load_row(1, 0), 0));
    write_word(66, ring(load_row(2, 0)));
    write_word(67, ring(store_row(0, 0)));
    write_word(68, halt_word());
    run(64);
    check("row addresses", log_row.size() == 5 && log_row[0] == 100 && log_row[1] == 103 &&
          log_row[2] == 200 && log_row[3] == 300);
    check("generator offset", agu_offset[0] == 10'd1);

    // Input ring empty holds the pop
    in_empty = 1'b1;
    clear_log();
    start_pc = 8'd66;
    pulse(0);
    repeat (6) @(negedge clk);
    in_empty = 1'b0;
    wait_halted();
    check_trace("ring hold", '{66, 67, 68}, '{7, 8, 9});
    check_identity("ring hold", 0);

    // HALT from the host while a pop is held: the held word becomes PC
    in_empty = 1'b1;
    clear_log();
    start_pc = 8'd66;
    pulse(0);
    repeat (5) @(negedge clk);
    pulse(3);
    repeat (3) @(negedge clk);
    check("halt while held", !running && pc == 8'd66 && log_pc.size() == 0);
    in_empty = 1'b0;

    // STEP through a split word, then RESUME
    clear_log();
    start_pc = 8'd10;
    pulse(0);
    pulse(3);
    wait_halted();
    check("start then halt", pc == 8'd10 && log_pc.size() == 0);
    clear_log();
    pulse(2);
    wait_halted();
    check("step", pc == 8'd11 && log_pc.size() == 3 && running_cycles == 5);
    clear_log();
    pulse(1);
    wait_halted();
    check("resume", pc == 8'd16 && log_pc.size() == 8);

    // HALT in the middle of a split word lets it finish
    clear_log();
    start_pc = 8'd10;
    pulse(0);
    repeat (3) @(negedge clk);
    halt = 1'b1;
    @(negedge clk);
    halt = 1'b0;
    wait_halted();
    check("halt mid split", pc == 8'd11 && log_pc.size() == 3);

    // Loop state survives a HALT and RESUME
    write_word(70, loop(0, 73, 74, 3));
    write_word(71, '0);
    write_word(72, '0);
    write_word(73, '0);
    write_word(74, halt_word());
    run(70);
    check("halt word at loop end", pc == 8'd73 && log_pc.size() == 5);
    clear_log();
    pulse(1);
    wait_halted();
    check("resume in loop", pc == 8'd73 && log_pc.size() == 2);
    clear_log();
    pulse(1);
    wait_halted();
    check("resume out of loop", pc == 8'd75 && log_pc.size() == 2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer testbench failed");
    end
    $finish;
  end

endmodule
