// Unit testbench of the split plan and the row address of the sequencer

module sequencer_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Stimulus, driven on the falling edge
  logic              start = 1'b0;
  logic              resume = 1'b0;
  logic              step = 1'b0;
  logic              halt = 1'b0;
  logic [7:0]        start_pc = '0;
  logic [127:0]      fetch_data = '0;
  logic [15:0][15:0] sreg = '0;
  logic [3:0][9:0]   agu_row = '0;
  logic [9:0]        in_row = '0;
  logic              in_empty = 1'b0;
  logic [9:0]        out_row = '0;
  logic              out_full = 1'b0;
  logic              hz_stall = 1'b0;

  logic              running;
  logic              drained;
  logic [7:0]        pc;
  logic              fetch_en;
  logic [7:0]        fetch_addr;
  logic              sreg_we;
  logic [3:0]        sreg_index;
  logic [15:0]       sreg_wdata;
  logic [3:0]        agu_step;
  logic [3:0]        agu_set;
  logic [9:0]        agu_value;
  logic              in_pop;
  logic              out_push;
  logic [3:0]        hz_read;
  logic              hz_load;
  logic [1:0]        hz_load_vwr;
  logic              hz_wb;
  logic [1:0]        hz_wb_vwr;
  logic              hz_issue;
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

  sequencer u_sequencer (.*);

  // Split plan of release 1.2
  typedef struct packed {
    logic [2:0][3:0] read;
    logic [2:0]      last;
    logic [2:0]      a;
    logic [2:0]      b;
    logic [2:0]      xfer;
    logic [2:0]      load;
    logic [2:0]      ring_in;
    logic [2:0]      ring_out;
    logic [3:0]      a_addr;
    logic [3:0]      b_addr;
    logic [3:0]      d_addr;
    logic [3:0]      sc_base;
  } plan_t;

  function automatic logic [3:0] word_address(
    input logic [3:0] field,
    input logic       relative,
    input logic       pair,
    input logic [3:0] offset
  );
    if (!relative) begin
      return field;
    end
    if (pair) begin
      return {field[3], field[2:0] + offset[2:0]};
    end
    return field + offset;
  endfunction

  function automatic plan_t plan_model(input logic [127:0] word);
    plan_t      plan;
    logic [3:0] forward_value;
    logic       forward_write;
    logic [3:0] offset;
    logic       store;
    logic       load;
    logic       a_load;
    logic       b_load;
    logic [1:0] rt_vwr;
    logic [1:0] a_vwr;
    logic [1:0] b_vwr;
    logic [1:0] a_step;
    logic [1:0] b_step;
    logic [1:0] last_step;
    logic       b_conflict;

    forward_value = (u_sequencer.is_sc_op == 2'd1) ? u_sequencer.is_sc_imm[3:0]
                  : u_sequencer.is_sc_base + u_sequencer.is_sc_imm[3:0];
    forward_write = u_sequencer.is_valid && (u_sequencer.is_sc_op == 2'd1 || u_sequencer.is_sc_op == 2'd2);
    offset = (forward_write && u_sequencer.is_sc_dst == word[58:55]) ? forward_value : sreg[word[58:55]][3:0];
    plan.sc_base = (forward_write && u_sequencer.is_sc_dst == word[73:70]) ? forward_value : sreg[word[73:70]][3:0];

    store = word[1:0] == 2'd2;
    load = word[1:0] == 2'd1;
    rt_vwr = word[3:2];
    a_load = word[31];
    b_load = word[37];
    plan.a_addr = word_address(word[35:32], word[36], word[59], offset);
    plan.b_addr = word_address(word[41:38], word[42], word[59], offset);
    plan.d_addr = word_address(word[53:50], word[54], word[59], offset);

    a_vwr = plan.a_addr[3:2];
    b_vwr = plan.b_addr[3:2];
    a_step = (store && a_load && a_vwr == rt_vwr) ? 2'd1 : 2'd0;
    if (a_load) begin
      b_conflict = (b_vwr == a_vwr) || (a_step == 2'd0 && store && b_vwr == rt_vwr);
    end else begin
      b_conflict = store && b_vwr == rt_vwr;
    end
    b_step = (a_load ? a_step : 2'd0) + 2'((!(a_load && plan.a_addr == plan.b_addr)) && b_conflict);
    last_step = b_load ? b_step : a_load ? a_step : 2'd0;

    for (int s = 0; s < 3; s++) begin
      plan.a[s] = a_load && a_step == 2'(s);
      plan.b[s] = b_load && b_step == 2'(s);
      plan.last[s] = last_step == 2'(s);
      plan.xfer[s] = (store && s == 0) || (load && last_step == 2'(s));
      plan.load[s] = plan.xfer[s] && load;
      plan.ring_in[s] = plan.xfer[s] && load && word[5:4] == 2'd3;
      plan.ring_out[s] = plan.xfer[s] && store && word[5:4] == 2'd3;
      plan.read[s] = '0;
      if (store && s == 0) begin
        plan.read[s][rt_vwr] = 1'b1;
      end
      if (plan.a[s]) begin
        plan.read[s][a_vwr] = 1'b1;
      end
      if (plan.b[s]) begin
        plan.read[s][b_vwr] = 1'b1;
      end
    end
    return plan;
  endfunction

  function automatic plan_t plan_taken();
    plan_t plan;

    plan.read = u_sequencer.plan_read;
    plan.last = u_sequencer.plan_last;
    plan.a = u_sequencer.plan_a;
    plan.b = u_sequencer.plan_b;
    plan.xfer = u_sequencer.plan_xfer;
    plan.load = u_sequencer.plan_load;
    plan.ring_in = u_sequencer.plan_ring_in;
    plan.ring_out = u_sequencer.plan_ring_out;
    plan.a_addr = u_sequencer.is_a_addr;
    plan.b_addr = u_sequencer.is_b_addr;
    plan.d_addr = u_sequencer.is_d_addr;
    plan.sc_base = u_sequencer.is_sc_base;
    return plan;
  endfunction

  function automatic logic [9:0] row_model();
    case (u_sequencer.is_rt_src)
      2'd0: return u_sequencer.is_rt_row;
      2'd1: return agu_row[u_sequencer.is_rt_agu];
      2'd2: return sreg[u_sequencer.is_rt_sreg][9:0] + u_sequencer.is_rt_row;
      default: return u_sequencer.is_store ? out_row : in_row;
    endcase
  endfunction

  // Random control word
  // Scalar register fields use four registers, so that the word at issue
  // often writes the register that the fetched word reads. Jumps, loops and
  // halts are rare, to keep runs long.
  function automatic logic [127:0] random_word();
    logic [127:0] word;

    word = {$urandom, $urandom, $urandom, $urandom};
    word[58:55] = 4'($urandom_range(3));
    word[73:70] = 4'($urandom_range(3));
    word[69:68] = 2'($urandom_range(2));
    if ($urandom_range(15) != 0) begin
      word[91:90] = 2'd0;
    end
    return word;
  endfunction

  // Random drive
  always @(negedge clk) begin
    fetch_data <= random_word();
    if ($urandom_range(3) == 0) begin
      for (int n = 0; n < 16; n++) begin
        sreg[n] <= 16'($urandom);
      end
    end
    for (int n = 0; n < 4; n++) begin
      agu_row[n] <= 10'($urandom);
    end
    in_row <= 10'($urandom);
    out_row <= 10'($urandom);
    in_empty <= $urandom_range(7) == 0;
    out_full <= $urandom_range(7) == 0;
    hz_stall <= $urandom_range(3) == 0;
    start <= !running && $urandom_range(3) == 0;
    start_pc <= 8'($urandom);
    halt <= $urandom_range(999) == 0;
  end

  // Check
  int errors = 0;
  int fetches = 0;
  int forwards = 0;
  int relative_rows = 0;
  logic expected_advance;
  logic expected_issue;
  plan_t expected_plan;
  logic [9:0] expected_row;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      expected_advance = u_sequencer.advance;
      expected_issue = u_sequencer.issue;
      expected_plan = plan_model(fetch_data);
      expected_row = row_model();
      if (expected_advance) begin
        fetches++;
        forwards += int'(u_sequencer.forward_hit);
      end
      if (expected_issue && u_sequencer.is_rt_src == 2'd2) begin
        relative_rows++;
      end
      @(posedge clk);
      #1;
      if (expected_advance && plan_taken() !== expected_plan) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: plan %h, expected %h", cycle, plan_taken(), expected_plan);
        end
      end
      if (expected_issue && rt_row !== expected_row) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: rt_row %0d, expected %0d", cycle, rt_row, expected_row);
        end
      end
      @(negedge clk);
    end

    $display("sequencer: %0d cycles, %0d fetches, %0d forwarded, %0d relative rows, %0d errors",
             CYCLES, fetches, forwards, relative_rows, errors);
    if (errors != 0 || forwards == 0 || relative_rows == 0) begin
      $fatal(1, "sequencer_tb failed");
    end
    $finish;
  end

endmodule
