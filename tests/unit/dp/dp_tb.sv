// Unit testbench of operand selection and the SIMD lanes

module dp_tb #(
  parameter int LANES = 8
);

  localparam int HALVES = (LANES == 8) ? 1 : 2;

  localparam logic [1:0] NOP = 2'd0;
  localparam logic [1:0] MUL = 2'd1;
  localparam logic [1:0] MAC = 2'd2;
  localparam logic [1:0] MSU = 2'd3;

  localparam logic [1:0] REAL  = 2'd0;
  localparam logic [1:0] IQ_A  = 2'd1;
  localparam logic [1:0] IQ_B  = 2'd2;
  localparam logic [1:0] IQ_BC = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Issue strobes and slice words, driven on the falling edge
  logic              a_load = 1'b0;
  logic [1:0]        a_word = '0;
  logic              b_load = 1'b0;
  logic [1:0]        b_word = '0;
  logic [2:0]        a_offset = '0;
  logic              b_bcast = 1'b0;
  logic [2:0]        b_lane = '0;
  logic              half = 1'b0;
  logic [3:0][127:0] a_data = '0;
  logic [3:0][127:0] b_data = '0;

  logic              op_valid = 1'b0;
  logic [1:0]        op_code = NOP;
  logic              op_wb = 1'b0;
  logic              op_acc = 1'b0;
  logic [1:0]        op_iq = REAL;
  logic [3:0]        op_d_addr = '0;
  logic [4:0]        op_shift = '0;
  logic              op_round = 1'b0;
  logic              op_sat = 1'b0;

  logic [LANES-1:0][15:0] lane_a;
  logic [LANES-1:0][15:0] lane_b;
  logic                   res_valid;
  logic [1:0]             res_vwr;
  logic [1:0]             res_word;
  logic [7:0]             res_mask;
  logic [127:0]           res_data;

  operand_select #(.LANES(LANES)) u_operand_select (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .a_load   (a_load),
    .a_word   (a_word),
    .b_load   (b_load),
    .b_word   (b_word),
    .a_offset (a_offset),
    .b_bcast  (b_bcast),
    .b_lane   (b_lane),
    .half     (half),
    .a_data   (a_data),
    .b_data   (b_data),
    .lane_a   (lane_a),
    .lane_b   (lane_b)
  );

  simd_datapath #(.LANES(LANES)) u_simd_datapath (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .op_valid  (op_valid),
    .op_code   (op_code),
    .op_wb     (op_wb),
    .op_acc    (op_acc),
    .op_iq     (op_iq),
    .op_half   (half),
    .op_d_addr (op_d_addr),
    .op_shift  (op_shift),
    .op_round  (op_round),
    .op_sat    (op_sat),
    .lane_a    (lane_a),
    .lane_b    (lane_b),
    .res_valid (res_valid),
    .res_vwr   (res_vwr),
    .res_word  (res_word),
    .res_mask  (res_mask),
    .res_data  (res_data)
  );

  // One issued control word, as the sequencer and slices present it
  typedef struct {
    logic         a_load;
    logic [1:0]   a_word;
    logic [127:0] a_value;
    logic         b_load;
    logic [1:0]   b_word;
    logic [127:0] b_value;
    logic [2:0]   a_offset;
    logic         b_bcast;
    logic [2:0]   b_lane;
    logic         half;
    logic [1:0]   code;
    logic         wb;
    logic         acc;
    logic [1:0]   iq;
    logic [3:0]   d_addr;
    logic [4:0]   shift;
    logic         round;
    logic         sat;
  } word_t;

  typedef struct {
    int         due;
    logic [3:0] d_addr;
    logic       half;
    int         lanes[8];
  } expect_t;

  int      cycle = 0;
  int      checks = 0;
  int      failures = 0;
  expect_t pending[$];

  function automatic word_t blank();
    word_t w;
    w.a_load = 1'b0;
    w.a_word = '0;
    w.a_value = '0;
    w.b_load = 1'b0;
    w.b_word = '0;
    w.b_value = '0;
    w.a_offset = '0;
    w.b_bcast = 1'b0;
    w.b_lane = '0;
    w.half = 1'b0;
    w.code = NOP;
    w.wb = 1'b0;
    w.acc = 1'b0;
    w.iq = REAL;
    w.d_addr = '0;
    w.shift = '0;
    w.round = 1'b0;
    w.sat = 1'b0;
    return w;
  endfunction

  function automatic logic [127:0] pack(int values[8]);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) begin
      word[16*k +: 16] = 16'(values[k]);
    end
    return word;
  endfunction

  function automatic logic [127:0] fill(int value);
    int values[8];
    for (int k = 0; k < 8; k++) begin
      values[k] = value;
    end
    return pack(values);
  endfunction

  // Result check, due five falling edges after the word was driven
  task automatic check_result();
    expect_t e;
    logic [7:0] mask;
    logic       bad;

    bad = 1'b0;

    if (pending.size() > 0 && pending[0].due == cycle) begin
      e = pending.pop_front();
      mask = (LANES == 8) ? 8'hff : (e.half ? 8'hf0 : 8'h0f);
      if (res_valid !== 1'b1 || res_vwr !== e.d_addr[3:2] || res_word !== e.d_addr[1:0]
          || res_mask !== mask) begin
        bad = 1'b1;
        $display("FAIL cycle %0d: valid %b vwr %0d word %0d mask %h, expected vwr %0d word %0d mask %h",
                 cycle, res_valid, res_vwr, res_word, res_mask, e.d_addr[3:2], e.d_addr[1:0], mask);
      end
      for (int k = 0; k < 8; k++) begin
        if (mask[k] && res_data[16*k +: 16] !== 16'(e.lanes[k])) begin
          bad = 1'b1;
          $display("FAIL cycle %0d lane %0d: %h, expected %h", cycle, k, res_data[16*k +: 16],
                   16'(e.lanes[k]));
        end
      end
      checks++;
    end else if (res_valid !== 1'b0) begin
      bad = 1'b1;
      checks++;
      $display("FAIL cycle %0d: res_valid %b with no write-back due", cycle, res_valid);
    end
    if (bad) begin
      failures++;
    end
  endtask

  task automatic issue(word_t w, int lanes[8]);
    @(negedge clk);
    cycle++;
    if (!rst) begin
      check_result();
    end

    a_load = w.a_load;
    a_word = w.a_word;
    b_load = w.b_load;
    b_word = w.b_word;
    for (int j = 0; j < 4; j++) begin
      a_data[j] = {8{16'hdead}} ^ 128'(j);
      b_data[j] = {8{16'hbeef}} ^ 128'(j);
    end
    a_data[w.a_word] = w.a_value;
    b_data[w.b_word] = w.b_value;
    a_offset = w.a_offset;
    b_bcast = w.b_bcast;
    b_lane = w.b_lane;
    half = w.half;
    op_valid = w.code != NOP || w.wb;
    op_code = w.code;
    op_wb = w.wb;
    op_acc = w.acc;
    op_iq = w.iq;
    op_d_addr = w.d_addr;
    op_shift = w.shift;
    op_round = w.round;
    op_sat = w.sat;

    if (w.wb) begin
      expect_t e;
      e.due = cycle + 5;
      e.d_addr = w.d_addr;
      e.half = w.half;
      e.lanes = lanes;
      pending.push_back(e);
    end
  endtask

  int none[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      issue(blank(), none);
    end
  endtask

  // Operand A from one word in both window halves
  task automatic load_a_twice(logic [127:0] value, logic h);
    word_t w;
    w = blank();
    w.a_load = 1'b1;
    w.a_value = value;
    w.half = h;
    issue(w, none);
    w.a_word = 2'd3;
    issue(w, none);
  endtask

  int window[16];
  int b_lanes[8];
  int a_lanes[8];
  int expected[8];

  // Every window offset
  task automatic test_window(logic h);
    word_t w;
    for (int k = 0; k < 16; k++) begin
      window[k] = 100 * k - 700;
    end
    for (int k = 0; k < 8; k++) begin
      b_lanes[k] = k + 2;
    end

    w = blank();
    w.a_load = 1'b1;
    w.a_word = 2'd1;
    w.a_value = pack(window[0:7]);
    w.b_load = 1'b1;
    w.b_word = 2'd3;
    w.b_value = pack(b_lanes);
    w.half = h;
    issue(w, none);

    for (int offset = 0; offset < 8; offset++) begin
      w = blank();
      if (offset == 0) begin
        w.a_load = 1'b1;
        w.a_word = 2'd2;
        w.a_value = pack(window[8:15]);
      end
      w.a_offset = 3'(offset);
      w.half = h;
      w.code = MUL;
      w.wb = 1'b1;
      w.d_addr = 4'(15 - offset);
      for (int k = 0; k < 8; k++) begin
        expected[k] = window[offset + k] * b_lanes[k];
      end
      issue(w, expected);
    end
  endtask

  // Broadcast of every B lane
  task automatic test_broadcast(logic h);
    word_t w;
    for (int k = 0; k < 8; k++) begin
      b_lanes[k] = 5 - 2 * k;
    end

    w = blank();
    w.b_load = 1'b1;
    w.b_value = pack(b_lanes);
    issue(w, none);

    for (int lane = 0; lane < 8; lane++) begin
      w = blank();
      w.a_offset = 3'(7 - lane);
      w.b_bcast = 1'b1;
      w.b_lane = 3'(lane);
      w.half = h;
      w.code = MUL;
      w.acc = 1'b1;
      w.wb = 1'b1;
      w.d_addr = 4'(lane);
      for (int k = 0; k < 8; k++) begin
        expected[k] = window[7 - lane + k] * b_lanes[lane];
      end
      issue(w, expected);
    end
  endtask

  // Worked write-back example: v = 98,304
  task automatic test_write_back(logic h);
    word_t w;
    load_a_twice(fill(384), h);

    w = blank();
    w.b_load = 1'b1;
    w.b_value = fill(256);
    w.half = h;
    w.code = MUL;
    w.wb = 1'b1;
    w.d_addr = 4'd6;
    w.shift = 5'd16;
    w.round = 1'b1;
    issue(w, '{2, 2, 2, 2, 2, 2, 2, 2});

    w = blank();
    w.half = h;
    w.wb = 1'b1;
    w.d_addr = 4'd9;
    w.shift = 5'd16;
    issue(w, '{1, 1, 1, 1, 1, 1, 1, 1});
    w.shift = 5'd15;
    w.round = 1'b1;
    issue(w, '{3, 3, 3, 3, 3, 3, 3, 3});
    w.shift = 5'd0;
    issue(w, '{'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000});
    w.sat = 1'b1;
    issue(w, '{'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff});
  endtask

  // Saturation at both 40-bit ends, 2^30 a step
  task automatic test_saturation(logic h);
    word_t w;
    load_a_twice(fill(-32768), h);

    w = blank();
    w.b_load = 1'b1;
    w.b_value = fill(-32768);
    w.half = h;
    w.code = MUL;
    issue(w, none);
    w.b_load = 1'b0;
    w.acc = 1'b1;
    issue(w, none);

    for (int n = 0; n < 520; n++) begin
      w.code = MAC;
      w.acc = 1'b0;
      issue(w, none);
      w.code = MSU;
      w.acc = 1'b1;
      issue(w, none);
    end

    // 0x7f_ffff_ffff in accumulator 0
    w = blank();
    w.half = h;
    w.wb = 1'b1;
    w.d_addr = 4'd12;
    w.shift = 5'd17;
    issue(w, '{'hffff, 'hffff, 'hffff, 'hffff, 'hffff, 'hffff, 'hffff, 'hffff});
    w.sat = 1'b1;
    issue(w, '{'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff, 'h7fff});
    w.sat = 1'b0;
    w.round = 1'b1;
    issue(w, '{0, 0, 0, 0, 0, 0, 0, 0});
    w.round = 1'b0;
    w.shift = 5'd31;
    issue(w, '{'hff, 'hff, 'hff, 'hff, 'hff, 'hff, 'hff, 'hff});

    // -2^39 in accumulator 1
    w = blank();
    w.half = h;
    w.wb = 1'b1;
    w.acc = 1'b1;
    w.d_addr = 4'd3;
    w.sat = 1'b1;
    issue(w, '{'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000});
    w.sat = 1'b0;
    issue(w, '{0, 0, 0, 0, 0, 0, 0, 0});
    w.shift = 5'd24;
    w.sat = 1'b1;
    w.round = 1'b1;
    issue(w, '{'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000});
    w.shift = 5'd23;
    w.round = 1'b0;
    issue(w, '{'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000});
    w.sat = 1'b0;
    issue(w, '{0, 0, 0, 0, 0, 0, 0, 0});
    w.shift = 5'd31;
    issue(w, '{'hff00, 'hff00, 'hff00, 'hff00, 'hff00, 'hff00, 'hff00, 'hff00});

    // A saturated accumulator moves on from the limit
    load_a_twice(fill(1), h);
    w = blank();
    w.b_load = 1'b1;
    w.b_value = fill(1);
    w.half = h;
    w.code = MSU;
    w.wb = 1'b1;
    w.d_addr = 4'd5;
    issue(w, '{'hfffe, 'hfffe, 'hfffe, 'hfffe, 'hfffe, 'hfffe, 'hfffe, 'hfffe});
    w.b_load = 1'b0;
    w.code = MAC;
    w.acc = 1'b1;
    issue(w, '{1, 1, 1, 1, 1, 1, 1, 1});
  endtask

  // Complex multiply-accumulate on I/Q pairs
  task automatic test_complex(logic h);
    word_t w;
    int product[8] = '{23, 14, -363, -879, 50000, 10000, 83, 2};
    int conjugate[8] = '{7, 26, -237, 921, -10000, -50000, -13, 82};

    a_lanes = '{3, 4, -100, 7, 1000, -1000, -5, -6};
    b_lanes = '{5, -2, 3, 9, 20, 30, -7, 8};
    load_a_twice(pack(a_lanes), h);

    w = blank();
    w.b_load = 1'b1;
    w.b_value = pack(b_lanes);
    w.half = h;
    w.code = MUL;
    w.iq = IQ_A;
    issue(w, none);
    w.b_load = 1'b0;
    w.code = MAC;
    w.iq = IQ_B;
    w.wb = 1'b1;
    w.d_addr = 4'd10;
    issue(w, product);

    w.code = MUL;
    w.iq = IQ_A;
    w.acc = 1'b1;
    w.wb = 1'b0;
    issue(w, none);
    w.code = MAC;
    w.iq = IQ_BC;
    w.wb = 1'b1;
    issue(w, conjugate);

    // IQ_B with MSU also gives the conjugate
    w.code = MUL;
    w.iq = IQ_A;
    w.acc = 1'b0;
    w.wb = 1'b0;
    issue(w, none);
    w.code = MSU;
    w.iq = IQ_B;
    w.wb = 1'b1;
    issue(w, conjugate);

    // Accumulator 1 still holds its own result
    w = blank();
    w.half = h;
    w.acc = 1'b1;
    w.wb = 1'b1;
    w.d_addr = 4'd1;
    issue(w, conjugate);
  endtask

  initial begin
    idle(4);
    rst = 1'b0;
    idle(8);

    for (int h = 0; h < HALVES; h++) begin
      test_window(h[0]);
      test_broadcast(h[0]);
      test_write_back(h[0]);
      test_saturation(h[0]);
      test_complex(h[0]);
    end
    idle(8);

    if (pending.size() != 0) begin
      checks++;
      failures++;
      $display("FAIL %0d write-backs never checked", pending.size());
    end
    $display("dp_tb LANES=%0d: %0d write-backs checked", LANES, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "dp_tb failed");
    end
    $finish;
  end

endmodule
