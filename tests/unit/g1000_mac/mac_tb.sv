// Unit testbench of one MAC lane against a behavioural model

module mac_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Lane inputs, driven on the falling edge
  logic        rst = 1'b1;
  logic [15:0] multiplier = '0;
  logic [15:0] multiplicand = '0;
  logic        negate = 1'b0;
  logic        accumulate = 1'b0;
  logic        clear = 1'b1;
  logic        acc_select = 1'b0;
  logic        result_select = 1'b0;
  logic [4:0]  shift = '0;
  logic        round = 1'b0;
  logic        saturate = 1'b0;

  logic [15:0] result;
  logic        acc_saturated;
  logic        clamped;

  mac_lane u_mac_lane (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .multiplier    (multiplier),
    .multiplicand  (multiplicand),
    .negate        (negate),
    .accumulate    (accumulate),
    .clear         (clear),
    .acc_select    (acc_select),
    .result_select (result_select),
    .shift         (shift),
    .round         (round),
    .saturate      (saturate),
    .result        (result),
    .acc_saturated (acc_saturated),
    .clamped       (clamped)
  );

  // Model registers, named after the lane's
  logic [7:0][16:0] m_partial = '0;
  logic [7:0]       m_partial_negate = '0;
  logic [31:0]      m_product = '0;
  logic             m_ac_accumulate = 1'b0;
  logic             m_ac_clear = 1'b0;
  logic             m_ac_select = 1'b0;
  logic [1:0][39:0] m_acc = '0;
  logic             m_rs_select = 1'b0;
  logic [4:0]       m_rs_shift = '0;
  logic             m_rs_round = 1'b0;
  logic             m_rs_saturate = 1'b0;
  logic [15:0]      m_result = '0;
  logic             m_acc_saturated = 1'b0;
  logic             m_clamped = 1'b0;

  // The product and partial-product registers have no reset, so they are unknown in a
  // four-state simulator until the first products have passed; the outputs are compared
  // from the first cycle after the reset
  logic checking = 1'b0;

  int cycle = 0;
  int checks = 0;
  int failures = 0;
  int forced_cycles = 0;
  int saturations = 0;
  int clamps = 0;

  // Booth radix-4 digits of the multiplier, each negated when negate is set
  task automatic booth(input logic [15:0] b, input logic [15:0] a, input logic neg,
                       output logic [7:0][16:0] rows, output logic [7:0] row_negate);
    logic [16:0] bits;
    logic [2:0]  digit;
    int          magnitude;
    longint      multiple;

    bits = {b, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digit = bits[2*k +: 3];
      magnitude = (digit == 3'b000 || digit == 3'b111) ? 0
                : (digit == 3'b011 || digit == 3'b100) ? 2 : 1;
      multiple = longint'(signed'(a)) * magnitude;
      row_negate[k] = digit[2] ^ neg;
      rows[k] = row_negate[k] ? ~17'(multiple) : 17'(multiple);
    end
  endtask

  // Plain sum of sign-extended rows and negate bits
  function automatic logic [31:0] row_sum(logic [7:0][16:0] rows, logic [7:0] row_negate);
    longint total;

    total = 0;
    for (int k = 0; k < 8; k++) begin
      total += longint'(signed'(rows[k])) <<< (2 * k);
      total += longint'(row_negate[k]) <<< (2 * k);
    end
    return 32'(total);
  endfunction

  // Model clock edge
  task automatic model_edge();
    logic [7:0][16:0] rows;
    logic [7:0]       row_negate;
    longint           base;
    longint           total;
    logic [39:0]      acc_next;
    logic             overflow;
    longint           value;
    longint           quotient;
    longint           rounded;
    logic             round_bit;
    logic             over_high;
    logic             over_low;
    logic [31:0]      expected;

    booth(multiplier, multiplicand, negate, rows, row_negate);
    expected = 32'(longint'(signed'(multiplier)) * longint'(signed'(multiplicand)) * (negate ? -1 : 1));
    if (row_sum(rows, row_negate) !== expected) begin
      $fatal(1, "model Booth rows of %h x %h negate %b sum to %h, expected %h",
             multiplier, multiplicand, negate, row_sum(rows, row_negate), expected);
    end

    // Accumulate, saturating at 40 bits
    base = m_ac_clear ? 0 : longint'(signed'(m_acc[m_ac_select]));
    total = base + longint'(signed'(m_product));
    overflow = total > 64'sh7f_ffff_ffff || total < -64'sh80_0000_0000;
    if (total > 64'sh7f_ffff_ffff) begin
      acc_next = 40'h7f_ffff_ffff;
    end else if (total < -64'sh80_0000_0000) begin
      acc_next = 40'h80_0000_0000;
    end else begin
      acc_next = 40'(total);
    end

    // Shift, round half up, clamp to 16 bits
    value = longint'(signed'(m_acc[m_rs_select]));
    quotient = value >>> m_rs_shift;
    round_bit = m_rs_round && m_rs_shift != 0 && value[m_rs_shift - 1];
    rounded = quotient + longint'(round_bit);
    over_high = rounded > 32767;
    over_low = quotient < -32768;

    for (int b = 0; b < 2; b++) begin
      if ((m_ac_accumulate && m_ac_select == b[0]) || rst) begin
        m_acc[b] = acc_next;
      end
    end

    if (m_rs_saturate && over_high) begin
      m_result = 16'h7fff;
    end else if (m_rs_saturate && over_low) begin
      m_result = 16'h8000;
    end else begin
      m_result = 16'(rounded);
    end

    m_acc_saturated = !rst && m_ac_accumulate && overflow;
    m_clamped = !rst && m_rs_saturate && (over_high || over_low);
    saturations += int'(m_acc_saturated);
    clamps += int'(m_clamped);

    m_product = row_sum(m_partial, m_partial_negate);
    m_partial = rows;
    m_partial_negate = row_negate;
    m_ac_accumulate = !rst && accumulate;
    m_ac_clear = clear;
    m_ac_select = acc_select;
    m_rs_select = result_select;
    m_rs_shift = shift;
    m_rs_round = round;
    m_rs_saturate = saturate;
  endtask

  task automatic compare(string name, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL cycle %0d %s: %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  task automatic check_all();
    compare("partial", 64'(u_mac_lane.partial), 64'(m_partial));
    compare("partial_negate", 64'(u_mac_lane.partial_negate), 64'(m_partial_negate));
    compare("product", 64'(u_mac_lane.product), 64'(m_product));
    compare("acc_zero", 64'(u_mac_lane.acc_zero), 64'(m_acc[0]));
    compare("acc_one", 64'(u_mac_lane.acc_one), 64'(m_acc[1]));
    compare("result", 64'(result), 64'(m_result));
    compare("acc_saturated", 64'(acc_saturated), 64'(m_acc_saturated));
    compare("clamped", 64'(clamped), 64'(m_clamped));
  endtask

  // One cycle: inputs are set, the edge is taken, and everything is checked on the
  // falling edge
  task automatic step();
    @(posedge clk);
    model_edge();
    @(negedge clk);
    cycle++;
    if (checking) begin
      check_all();
    end
  endtask

  // Scan can load any rows, so load them behind the Booth encoder
  task automatic force_rows(logic [7:0][16:0] rows, logic [7:0] row_negate);
    u_mac_lane.partial = rows;
    u_mac_lane.partial_negate = row_negate;
    m_partial = rows;
    m_partial_negate = row_negate;
    forced_cycles++;
  endtask

  function automatic logic [15:0] operand(int pick);
    case (pick)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'h0001;
      4: return 16'hffff;
      5: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [16:0] random_row();
    case ($urandom_range(7))
      0: return '0;
      1: return '1;
      2: return 17'h10000;
      3: return 17'h0ffff;
      default: return 17'($urandom);
    endcase
  endfunction

  // Product of one multiply, checked against a fixed value
  task automatic directed(logic [15:0] b, logic [15:0] a, logic neg, logic [31:0] expected);
    multiplier = b;
    multiplicand = a;
    negate = neg;
    step();
    multiplier = 16'($urandom);
    multiplicand = 16'($urandom);
    negate = 1'($urandom);
    step();
    compare($sformatf("%h x %h negate %b", b, a, neg), 64'(u_mac_lane.product), 64'(expected));
  endtask

  task automatic random_controls(int clear_percent);
    negate = 1'($urandom);
    accumulate = $urandom_range(99) < 75;
    clear = $urandom_range(99) < clear_percent;
    acc_select = 1'($urandom);
    result_select = 1'($urandom);
    shift = 5'($urandom);
    round = 1'($urandom);
    saturate = $urandom_range(99) < 70;
  endtask

  initial begin
    logic [7:0][16:0] rows;
    logic [7:0]       row_negate;
    int               seed;
    int               mode;
    logic             drive_negate;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Reset with clear, which loads both banks with the product
    repeat (6) begin
      step();
    end
    rst = 1'b0;
    clear = 1'b0;
    checking = 1'b1;
    step();

    // Directed corners
    directed(16'h8000, 16'h8000, 1'b0, 32'h4000_0000);
    directed(16'h8000, 16'h8000, 1'b1, 32'hc000_0000);
    directed(16'h8000, 16'h0001, 1'b0, 32'hffff_8000);
    directed(16'h0001, 16'h8000, 1'b0, 32'hffff_8000);
    directed(16'h8000, 16'h0001, 1'b1, 32'h0000_8000);
    directed(16'h0000, 16'h1234, 1'b1, 32'h0000_0000);
    directed(16'h0000, 16'h8000, 1'b1, 32'h0000_0000);
    directed(16'h0000, 16'h0000, 1'b1, 32'h0000_0000);
    directed(16'h0000, 16'hffff, 1'b0, 32'h0000_0000);
    directed(16'hffff, 16'hffff, 1'b0, 32'h0000_0001);
    directed(16'hffff, 16'hffff, 1'b1, 32'hffff_ffff);
    directed(16'h7fff, 16'h7fff, 1'b0, 32'h3fff_0001);
    directed(16'h7fff, 16'h7fff, 1'b1, 32'hc000_ffff);
    directed(16'h7fff, 16'h8000, 1'b0, 32'hc000_8000);
    directed(16'h8000, 16'h7fff, 1'b1, 32'h3fff_8000);

    // Forced rows: all ones with every negate bit, which sums to zero
    force_rows('1, '1);
    step();
    compare("forced all ones", 64'(u_mac_lane.product), 64'(0));
    force_rows('0, 8'h80);
    step();
    compare("forced row 7 negate", 64'(u_mac_lane.product), 64'(32'h0000_4000));

    // Random cycles in runs of 1,000: plain, driven into saturation, forced rows
    for (int run = 0; run < 400; run++) begin
      mode = $urandom_range(9);
      drive_negate = 1'($urandom);
      for (int i = 0; i < 1000; i++) begin
        if (mode < 4) begin
          multiplier = operand($urandom_range(15));
          multiplicand = operand($urandom_range(15));
          random_controls(5);
        end else if (mode < 7) begin
          multiplier = operand($urandom_range(1));
          multiplicand = multiplier;
          random_controls(0);
          negate = drive_negate ^ ($urandom_range(9) == 0);
          accumulate = $urandom_range(99) < 95;
          acc_select = i[9];
        end else begin
          multiplier = 16'($urandom);
          multiplicand = 16'($urandom);
          random_controls(3);
        end
        rst = $urandom_range(4999) == 0;
        if (mode >= 7 || $urandom_range(19) == 0) begin
          for (int k = 0; k < 8; k++) begin
            rows[k] = random_row();
          end
          row_negate = 8'($urandom);
          force_rows(rows, row_negate);
        end
        step();
      end
    end

    $display("%0d cycles, %0d forced, %0d checks, %0d accumulator saturations, %0d clamps",
             cycle, forced_cycles, checks, saturations, clamps);
    if (failures == 0 && saturations > 0 && clamps > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d mismatches", failures);
      $fatal(1, "mac_tb failed");
    end
    $finish;
  end

endmodule
