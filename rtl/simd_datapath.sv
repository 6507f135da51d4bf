// SIMD lanes and their control pipeline.
// The operation fields are registered when the operands load, the I/Q pairing is
// applied to the selected operand lanes, and each lane multiplies, accumulates and
// writes back in its own mac_lane. The control follows the data down the stages
// and leaves as the result word, which is valid in the sixth cycle after issue.

module simd_datapath #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   op_valid,
  input  logic [1:0]             op_code,
  input  logic                   op_wb,
  input  logic                   op_acc,
  input  logic [1:0]             op_iq,
  input  logic                   op_half,
  input  logic [3:0]             op_d_addr,
  input  logic [4:0]             op_shift,
  input  logic                   op_round,
  input  logic                   op_sat,
  input  logic [LANES-1:0][15:0] lane_a,
  input  logic [LANES-1:0][15:0] lane_b,
  output logic                   res_valid,
  output logic [1:0]             res_vwr,
  output logic [1:0]             res_word,
  output logic [7:0]             res_mask,
  output logic [127:0]           res_data
);

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_MUL = 2'd1;
  localparam logic [1:0] OP_MSU = 2'd3;

  localparam logic [1:0] IQ_A  = 2'd1;
  localparam logic [1:0] IQ_B  = 2'd2;
  localparam logic [1:0] IQ_BC = 2'd3;

  // M1
  logic       m1_accumulate;
  logic       m1_wb;
  logic       m1_clear;
  logic       m1_acc;
  logic [3:0] m1_d_addr;
  logic [4:0] m1_shift;
  logic       m1_round;
  logic       m1_sat;
  logic       m1_half;
  logic       m1_swap_a;
  logic       m1_swap_b_even;
  logic       m1_swap_b_odd;
  logic       m1_negate_even;
  logic       m1_negate_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_accumulate <= 1'b0;
      m1_wb         <= 1'b0;
    end else begin
      m1_accumulate <= op_valid && op_code != OP_NOP;
      m1_wb         <= op_valid && op_wb;
    end
  end

  // The pairing is decoded here so that M1 sees only 2:1 selects
  always_ff @(posedge clk) begin
    m1_clear       <= op_code == OP_MUL;
    m1_acc         <= op_acc;
    m1_d_addr      <= op_d_addr;
    m1_shift       <= op_shift;
    m1_round       <= op_round;
    m1_sat         <= op_sat;
    m1_half        <= op_half;
    m1_swap_a      <= op_iq[1];
    m1_swap_b_even <= op_iq[1];
    m1_swap_b_odd  <= op_iq == IQ_A;
    m1_negate_even <= (op_code == OP_MSU) ^ (op_iq == IQ_B);
    m1_negate_odd  <= (op_code == OP_MSU) ^ (op_iq == IQ_BC);
  end

  // M2
  logic       m2_accumulate;
  logic       m2_wb;
  logic       m2_clear;
  logic       m2_acc;
  logic [3:0] m2_d_addr;
  logic [4:0] m2_shift;
  logic       m2_round;
  logic       m2_sat;
  logic       m2_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_accumulate <= 1'b0;
      m2_wb         <= 1'b0;
    end else begin
      m2_accumulate <= m1_accumulate;
      m2_wb         <= m1_wb;
    end
  end

  always_ff @(posedge clk) begin
    m2_clear  <= m1_clear;
    m2_acc    <= m1_acc;
    m2_d_addr <= m1_d_addr;
    m2_shift  <= m1_shift;
    m2_round  <= m1_round;
    m2_sat    <= m1_sat;
    m2_half   <= m1_half;
  end

  // AC
  logic       ac_wb;
  logic       ac_acc;
  logic [3:0] ac_d_addr;
  logic [4:0] ac_shift;
  logic       ac_round;
  logic       ac_sat;
  logic       ac_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ac_wb <= 1'b0;
    end else begin
      ac_wb <= m2_wb;
    end
  end

  always_ff @(posedge clk) begin
    ac_acc    <= m2_acc;
    ac_d_addr <= m2_d_addr;
    ac_shift  <= m2_shift;
    ac_round  <= m2_round;
    ac_sat    <= m2_sat;
    ac_half   <= m2_half;
  end

  // RS
  logic       rs_wb;
  logic [3:0] rs_d_addr;
  logic       rs_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_wb <= 1'b0;
    end else begin
      rs_wb <= ac_wb;
    end
  end

  always_ff @(posedge clk) begin
    rs_d_addr <= ac_d_addr;
    rs_half   <= ac_half;
  end

  // Result word
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= rs_wb;
    end
  end

  always_ff @(posedge clk) begin
    res_vwr  <= rs_d_addr[3:2];
    res_word <= rs_d_addr[1:0];
    if (LANES == 8) begin
      res_mask <= 8'hff;
    end else if (rs_half) begin
      res_mask <= 8'hf0;
    end else begin
      res_mask <= 8'h0f;
    end
  end

  // Lanes
  logic [LANES-1:0][15:0] result;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [15:0] x;
    logic [15:0] y;
    logic        swap_b;
    logic        negate;

    if (L % 2 == 0) begin : g_even
      assign swap_b = m1_swap_b_even;
      assign negate = m1_negate_even;
    end else begin : g_odd
      assign swap_b = m1_swap_b_odd;
      assign negate = m1_negate_odd;
    end

    assign x = m1_swap_a ? lane_a[L ^ 1] : lane_a[L];
    assign y = swap_b ? lane_b[L ^ 1] : lane_b[L];

    // x goes to the Booth encoder because its window path is the shorter one.
    // The lane registers the AC and RS controls itself, one cycle after these.
    mac_lane u_mac_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .multiplier    (x),
      .multiplicand  (y),
      .negate        (negate),
      .accumulate    (m2_accumulate),
      .clear         (m2_clear),
      .acc_select    (m2_acc),
      .result_select (ac_acc),
      .shift         (ac_shift),
      .round         (ac_round),
      .saturate      (ac_sat),
      .result        (result[L])
    );
  end

  // With 4 lanes the result is repeated in both halves and the mask picks one
  if (LANES == 8) begin : g_word
    assign res_data = result;
  end else begin : g_half_word
    assign res_data = {result, result};
  end

endmodule
