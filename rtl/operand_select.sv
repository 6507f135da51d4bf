// Operand registers and lane selection for the SIMD datapath.
// Operand A keeps two words, previous and current, which form a 16-lane window,
// and operand B keeps one word. Both load at the end of the operand-read cycle
// from the word that the slices put out, and the lane selection that follows is
// kept to AND-OR multiplexers on one-hot selects registered beside the operands.

module operand_select #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   a_load,
  input  logic [1:0]             a_word,
  input  logic                   b_load,
  input  logic [1:0]             b_word,
  input  logic [2:0]             a_offset,
  input  logic                   b_bcast,
  input  logic [2:0]             b_lane,
  input  logic                   half,
  input  logic [3:0][127:0]      a_data,
  input  logic [3:0][127:0]      b_data,
  output logic [LANES-1:0][15:0] lane_a,
  output logic [LANES-1:0][15:0] lane_b
);

  // With 4 lanes the window start also moves by 4 * half
  localparam int STARTS = (LANES == 8) ? 8 : 12;

  // Operand registers
  logic [127:0] a_current;
  logic [127:0] a_previous;
  logic [127:0] b_operand;
  logic [127:0] a_next;
  logic [127:0] b_next;

  assign a_next = a_data[a_word];
  assign b_next = b_data[b_word];

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic        current_clock;
    logic        previous_clock;
    logic        b_clock;
    logic [31:0] current_bits;
    logic [31:0] previous_bits;
    logic [31:0] b_bits;

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (a_load | rst),
      .test_enable (scan_en),
      .gated_clk   (current_clock)
    );

    clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (a_load | rst),
      .test_enable (scan_en),
      .gated_clk   (previous_clock)
    );

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_load | rst),
      .test_enable (scan_en),
      .gated_clk   (b_clock)
    );

    always_ff @(posedge current_clock) begin
      current_bits <= a_next[32*g +: 32];
    end

    always_ff @(posedge previous_clock) begin
      previous_bits <= current_bits;
    end

    always_ff @(posedge b_clock) begin
      b_bits <= b_next[32*g +: 32];
    end

    assign a_current[32*g +: 32]  = current_bits;
    assign a_previous[32*g +: 32] = previous_bits;
    assign b_operand[32*g +: 32]  = b_bits;
  end

  // Lane selects, one-hot
  logic [3:0]        a_start;
  logic [STARTS-1:0] a_select;
  logic [7:0]        b_select;

  always_comb begin
    a_start = {1'b0, a_offset};
    if (LANES == 4) begin
      a_start = a_start + {1'b0, half, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STARTS; s++) begin
      a_select[s] <= a_start == 4'(s);
    end
    for (int k = 0; k < 8; k++) begin
      b_select[k] <= b_bcast && b_lane == 3'(k);
    end
  end

  // Window over {current, previous}
  logic [255:0] window;

  assign window = {a_current, a_previous};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_a[i] = '0;
      for (int s = 0; s < STARTS; s++) begin
        lane_a[i] = lane_a[i] | ({16{a_select[s]}} & window[16*(s+i) +: 16]);
      end
    end
  end

  // B lanes, direct or broadcast
  logic [15:0] b_broadcast;

  always_comb begin
    b_broadcast = '0;
    for (int k = 0; k < 8; k++) begin
      b_broadcast = b_broadcast | ({16{b_select[k]}} & b_operand[16*k +: 16]);
    end
  end

  if (LANES == 4) begin : g_half
    logic b_direct_low;
    logic b_direct_high;

    always_ff @(posedge clk) begin
      b_direct_low  <= !b_bcast && !half;
      b_direct_high <= !b_bcast && half;
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane_b
      assign lane_b[i] = b_broadcast
                       | ({16{b_direct_low}} & b_operand[16*i +: 16])
                       | ({16{b_direct_high}} & b_operand[16*(i+4) +: 16]);
    end
  end else begin : g_full
    logic b_direct;

    always_ff @(posedge clk) begin
      b_direct <= !b_bcast;
    end

    for (genvar i = 0; i < 8; i++) begin : g_lane_b
      assign lane_b[i] = b_broadcast | ({16{b_direct}} & b_operand[16*i +: 16]);
    end
  end

endmodule
