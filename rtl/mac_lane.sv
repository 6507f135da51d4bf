// One multiply-accumulate lane of the SIMD datapath.
// The multiplier is Booth radix-4 encoded, and a negated product (MSU or the I/Q
// sign) is made by negating every digit. The eight partial products are registered,
// summed into the product register, and added to or loaded into one of two 40-bit
// saturating accumulators. The write-back stage shifts, rounds and clamps an
// accumulator into the 16-bit result, from stage controls that the lane registers
// itself so that their fan-out stays inside the lane.

module mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] multiplier,
  input  logic [15:0] multiplicand,
  input  logic        negate,
  input  logic        accumulate,
  input  logic        clear,
  input  logic        acc_select,
  input  logic        result_select,
  input  logic [4:0]  shift,
  input  logic        round,
  input  logic        saturate,
  output logic [15:0] result
);

  // Booth partial products
  logic [16:0]      multiplier_bits;
  logic [16:0]      multiplicand_single;
  logic [16:0]      multiplicand_double;
  logic [7:0][16:0] partial_next;
  logic [7:0]       partial_negate_next;

  assign multiplier_bits     = {multiplier, 1'b0};
  assign multiplicand_single = {multiplicand[15], multiplicand};
  assign multiplicand_double = {multiplicand, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] digit;
      logic       times_one;
      logic       times_two;

      digit = multiplier_bits[2*k +: 3];
      times_one = digit[1] ^ digit[0];
      times_two = (digit == 3'b100) || (digit == 3'b011);
      partial_next[k] = ({17{times_one}} & multiplicand_single)
                      | ({17{times_two}} & multiplicand_double);
      partial_negate_next[k] = digit[2] ^ negate;
      partial_next[k] = partial_next[k] ^ {17{partial_negate_next[k]}};
    end
  end

  logic [7:0][16:0] partial;
  logic [7:0]       partial_negate;

  always_ff @(posedge clk) begin
    partial        <= partial_next;
    partial_negate <= partial_negate_next;
  end

  // Product
  logic [31:0] product_sum;
  logic [31:0] product;

  always_comb begin
    product_sum = '0;
    for (int k = 0; k < 8; k++) begin
      product_sum = product_sum + ({{15{partial[k][16]}}, partial[k]} << (2 * k));
      product_sum = product_sum + (32'(partial_negate[k]) << (2 * k));
    end
  end

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  // Accumulate
  logic        ac_accumulate;
  logic        ac_clear;
  logic        ac_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      ac_accumulate <= 1'b0;
    end else begin
      ac_accumulate <= accumulate;
    end
  end

  always_ff @(posedge clk) begin
    ac_clear  <= clear;
    ac_select <= acc_select;
  end

  logic [39:0] acc_zero;
  logic [39:0] acc_one;
  logic [39:0] acc_read;
  logic [40:0] acc_base;
  logic [40:0] acc_total;
  logic [39:0] acc_next;

  assign acc_read  = ac_select ? acc_one : acc_zero;
  assign acc_base  = ac_clear ? '0 : {acc_read[39], acc_read};
  assign acc_total = acc_base + {{9{product[31]}}, product};

  always_comb begin
    if (acc_total[40] != acc_total[39]) begin
      acc_next = {acc_total[40], {39{!acc_total[40]}}};
    end else begin
      acc_next = acc_total[39:0];
    end
  end

  // Accumulator banks, two gates each
  logic acc_zero_low_clock;
  logic acc_zero_high_clock;
  logic acc_one_low_clock;
  logic acc_one_high_clock;

  clock_gate u_acc_zero_low_gate (
    .clk         (clk),
    .enable      ((ac_accumulate && !ac_select) || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_zero_low_clock)
  );

  clock_gate u_acc_zero_high_gate (
    .clk         (clk),
    .enable      ((ac_accumulate && !ac_select) || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_zero_high_clock)
  );

  clock_gate u_acc_one_low_gate (
    .clk         (clk),
    .enable      ((ac_accumulate && ac_select) || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_one_low_clock)
  );

  clock_gate u_acc_one_high_gate (
    .clk         (clk),
    .enable      ((ac_accumulate && ac_select) || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_one_high_clock)
  );

  logic [19:0] acc_zero_low;
  logic [19:0] acc_zero_high;
  logic [19:0] acc_one_low;
  logic [19:0] acc_one_high;

  always_ff @(posedge acc_zero_low_clock) begin
    acc_zero_low <= acc_next[19:0];
  end

  always_ff @(posedge acc_zero_high_clock) begin
    acc_zero_high <= acc_next[39:20];
  end

  always_ff @(posedge acc_one_low_clock) begin
    acc_one_low <= acc_next[19:0];
  end

  always_ff @(posedge acc_one_high_clock) begin
    acc_one_high <= acc_next[39:20];
  end

  assign acc_zero = {acc_zero_high, acc_zero_low};
  assign acc_one  = {acc_one_high, acc_one_low};

  // Write-back shift and round
  logic       rs_select;
  logic [4:0] rs_shift;
  logic       rs_round;
  logic       rs_saturate;

  always_ff @(posedge clk) begin
    rs_select   <= result_select;
    rs_shift    <= shift;
    rs_round    <= round;
    rs_saturate <= saturate;
  end

  // (v + 2^(n-1)) >> n equals (v >> n) plus bit n-1 of v, which needs no wider
  // adder. The extra low bit carries that round bit through the shifter.
  logic [39:0]        wb_value;
  logic signed [40:0] wb_extended;
  logic signed [40:0] wb_shifted;
  logic [39:0]        quotient;
  logic               round_bit;

  assign wb_value    = rs_select ? acc_one : acc_zero;
  assign wb_extended = {wb_value, 1'b0};
  assign wb_shifted  = wb_extended >>> rs_shift;
  assign quotient    = wb_shifted[40:1];
  assign round_bit   = rs_round && wb_shifted[0];

  // Clamp to 16 bits
  logic [24:0] upper;
  logic        in_range;
  logic        at_max;
  logic [15:0] rounded;
  logic        over_high;
  logic        over_low;

  assign upper     = quotient[39:15];
  assign in_range  = (upper == '0) || (upper == '1);
  assign at_max    = (upper == '0) && (&quotient[14:0]);
  assign rounded   = quotient[15:0] + 16'(round_bit);
  assign over_high = !quotient[39] && (!in_range || (at_max && round_bit));
  assign over_low  = quotient[39] && !in_range;

  always_ff @(posedge clk) begin
    if (rs_saturate && over_high) begin
      result <= 16'h7fff;
    end else if (rs_saturate && over_low) begin
      result <= 16'h8000;
    end else begin
      result <= rounded;
    end
  end

endmodule
