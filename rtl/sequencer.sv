// Sequencer: fetch, issue, hardware loops and run control.
// F0 addresses the control store, F1 takes the word into the issue stage with
// its split plan already worked out, and IS issues one step a cycle. A stall
// holds IS and reads the F1 word again, so the macro output is used only in the
// cycle after its read. Loops act at fetch on a speculative copy of the loop
// state, which is reloaded from the committed copy whenever fetch restarts.

module sequencer (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic              resume,
  input  logic              step,
  input  logic              halt,
  input  logic [7:0]        start_pc,
  output logic              running,
  output logic              drained,
  output logic [7:0]        pc,

  output logic              fetch_en,
  output logic [7:0]        fetch_addr,
  input  logic [127:0]      fetch_data,

  input  logic [15:0][15:0] sreg,
  output logic              sreg_we,
  output logic [3:0]        sreg_index,
  output logic [15:0]       sreg_wdata,

  input  logic [3:0][9:0]   agu_row,
  output logic [3:0]        agu_step,
  output logic [3:0]        agu_set,
  output logic [9:0]        agu_value,

  output logic              in_pop,
  input  logic [9:0]        in_row,
  input  logic              in_empty,
  output logic              out_push,
  input  logic [9:0]        out_row,
  input  logic              out_full,

  output logic [3:0]        hz_read,
  output logic              hz_load,
  output logic [1:0]        hz_load_vwr,
  output logic              hz_wb,
  output logic [1:0]        hz_wb_vwr,
  output logic              hz_issue,
  input  logic              hz_stall,

  output logic              rt_valid,
  output logic              rt_store,
  output logic [1:0]        rt_vwr,
  output logic [9:0]        rt_row,

  output logic              op_a_load,
  output logic [3:0]        op_a_addr,
  output logic              op_b_load,
  output logic [3:0]        op_b_addr,
  output logic              op_b_bcast,
  output logic [2:0]        op_b_lane,
  output logic [2:0]        op_a_offset,
  output logic              op_valid,
  output logic [1:0]        op_code,
  output logic              op_wb,
  output logic              op_acc,
  output logic [1:0]        op_iq,
  output logic              op_half,
  output logic [3:0]        op_d_addr,
  output logic [4:0]        op_shift,
  output logic              op_round,
  output logic              op_sat,

  output logic              perf_word,
  output logic              perf_simd,
  output logic              perf_split,
  output logic              perf_stall_vwr,
  output logic              perf_stall_in,
  output logic              perf_stall_out
);

  localparam logic [1:0] RT_LOAD = 2'd1;
  localparam logic [1:0] RT_STORE = 2'd2;
  localparam logic [1:0] SRC_AGU = 2'd1;
  localparam logic [1:0] SRC_RING = 2'd3;
  localparam logic [1:0] SC_SET = 2'd1;
  localparam logic [1:0] SC_ADD = 2'd2;
  localparam logic [1:0] SC_AGU = 2'd3;
  localparam logic [1:0] CF_LOOP = 2'd1;
  localparam logic [1:0] CF_JUMP = 2'd2;
  localparam logic [1:0] CF_HALT = 2'd3;

  // Run state
  logic             redirect;
  logic             single;
  logic             halt_pending;
  logic [2:0]       quiet_count;

  // Fetch stage
  logic             f1_valid;
  logic [7:0]       f1_pc;
  logic             advance;

  // Loop state, committed at issue and speculative at fetch
  logic [3:0]       loop_armed;
  logic [3:0][11:0] loop_left;
  logic [3:0][7:0]  loop_start;
  logic [3:0][7:0]  loop_end;
  logic [3:0]       fetch_armed;
  logic [3:0][11:0] fetch_left;
  logic [3:0]       fetch_take;
  logic [3:0]       fetch_exit;
  logic [7:0]       fetch_next;
  logic             decided;

  // Fields of the word on the macro output
  logic [1:0]       fd_rt_op;
  logic [1:0]       fd_rt_vwr;
  logic [1:0]       fd_rt_src;
  logic             fd_a_load;
  logic             fd_b_load;
  logic [3:0]       fd_w_sreg;
  logic             fd_w_pair;
  logic             fd_store;
  logic             fd_load;
  logic [3:0]       fd_a_addr;
  logic [3:0]       fd_b_addr;
  logic [3:0]       fd_d_addr;

  // Split plan of the fetched word
  logic [3:0]       word_offset;
  logic [3:0]       forward_value;
  logic             forward_write;
  logic             forward_hit;
  logic [3:0]       sc_base;
  logic [1:0]       a_vwr;
  logic [1:0]       b_vwr;
  logic [1:0]       a_step;
  logic [1:0]       b_step;
  logic [1:0]       last_step;
  logic             b_shares_a;
  logic             b_conflict;
  logic [2:0][3:0]  new_read;
  logic [2:0]       new_last;
  logic [2:0]       new_a;
  logic [2:0]       new_b;
  logic [2:0]       new_xfer;

  // Issue stage
  logic             is_valid;
  logic [7:0]       is_pc;
  logic             started;
  logic [3:0]       is_take;
  logic [3:0]       is_exit;
  logic [2:0][3:0]  plan_read;
  logic [2:0]       plan_last;
  logic [2:0]       plan_a;
  logic [2:0]       plan_b;
  logic [2:0]       plan_xfer;
  logic [2:0]       plan_load;
  logic [2:0]       plan_ring_in;
  logic [2:0]       plan_ring_out;

  logic             is_store;
  logic [1:0]       is_rt_vwr;
  logic [1:0]       is_rt_src;
  logic [1:0]       is_rt_agu;
  logic [3:0]       is_rt_sreg;
  logic             is_rt_post;
  logic [9:0]       is_rt_row;
  logic [1:0]       is_op;
  logic             is_wb;
  logic             is_acc;
  logic [1:0]       is_iq;
  logic             is_half;
  logic [3:0]       is_a_addr;
  logic [3:0]       is_b_addr;
  logic             is_b_bcast;
  logic [2:0]       is_b_lane;
  logic [2:0]       is_a_offset;
  logic [3:0]       is_d_addr;
  logic [4:0]       is_shift;
  logic             is_round;
  logic             is_sat;
  logic [1:0]       is_sc_op;
  logic [3:0]       is_sc_dst;
  logic [3:0]       is_sc_base;
  logic [15:0]      is_sc_imm;
  logic [1:0]       is_cf_op;
  logic [1:0]       is_cf_level;
  logic [7:0]       is_cf_start;
  logic [7:0]       is_cf_end;
  logic [11:0]      is_cf_left;

  logic             ring_in_wait;
  logic             ring_out_wait;
  logic             stall;
  logic             block;
  logic             issue;
  logic             word_done;
  logic             is_free;
  logic             jump_taken;
  logic             arm;
  logic             finish;
  logic             quiesce;
  logic             stop;
  logic             held;
  logic [9:0]       row_address;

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

  // F1: fields of the fetched word
  assign fd_rt_op = fetch_data[1:0];
  assign fd_rt_vwr = fetch_data[3:2];
  assign fd_rt_src = fetch_data[5:4];
  assign fd_a_load = fetch_data[31];
  assign fd_b_load = fetch_data[37];
  assign fd_w_sreg = fetch_data[58:55];
  assign fd_w_pair = fetch_data[59];
  assign fd_store = (fd_rt_op == RT_STORE);
  assign fd_load = (fd_rt_op == RT_LOAD);

  // Relative word addresses
  // The word at issue may change a scalar register as it leaves, and the
  // fetched word only moves up in that same cycle, so the new value is
  // forwarded here. Only the low four bits matter, and the old value of the
  // destination is kept in is_sc_base to keep the register file mux off this path.
  assign forward_value = (is_sc_op == SC_SET) ? is_sc_imm[3:0] : is_sc_base + is_sc_imm[3:0];
  assign forward_write = is_valid && (is_sc_op == SC_SET || is_sc_op == SC_ADD);
  assign forward_hit = forward_write && is_sc_dst == fd_w_sreg;
  assign word_offset = forward_hit ? forward_value : sreg[fd_w_sreg][3:0];
  assign sc_base = (forward_write && is_sc_dst == fetch_data[73:70]) ? forward_value : sreg[fetch_data[73:70]][3:0];

  assign fd_a_addr = word_address(fetch_data[35:32], fetch_data[36], fd_w_pair, word_offset);
  assign fd_b_addr = word_address(fetch_data[41:38], fetch_data[42], fd_w_pair, word_offset);
  assign fd_d_addr = word_address(fetch_data[53:50], fetch_data[54], fd_w_pair, word_offset);

  // Split plan
  // A read opens a new step when its VWR is already read in the current one.
  assign a_vwr = fd_a_addr[3:2];
  assign b_vwr = fd_b_addr[3:2];
  assign a_step = (fd_store && fd_a_load && a_vwr == fd_rt_vwr) ? 2'd1 : 2'd0;
  assign b_shares_a = fd_a_load && fd_a_addr == fd_b_addr;

  always_comb begin
    if (fd_a_load) begin
      b_conflict = (b_vwr == a_vwr) || (a_step == 2'd0 && fd_store && b_vwr == fd_rt_vwr);
    end else begin
      b_conflict = fd_store && b_vwr == fd_rt_vwr;
    end

    if (b_shares_a || !b_conflict) begin
      b_step = fd_a_load ? a_step : 2'd0;
    end else begin
      b_step = (fd_a_load ? a_step : 2'd0) + 2'd1;
    end

    if (fd_b_load) begin
      last_step = b_step;
    end else if (fd_a_load) begin
      last_step = a_step;
    end else begin
      last_step = 2'd0;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      new_a[s] = fd_a_load && a_step == 2'(s);
      new_b[s] = fd_b_load && b_step == 2'(s);
      new_last[s] = (last_step == 2'(s));
      new_xfer[s] = (fd_store && s == 0) || (fd_load && last_step == 2'(s));
      new_read[s] = '0;
      if (fd_store && s == 0) begin
        new_read[s][fd_rt_vwr] = 1'b1;
      end
      if (new_a[s]) begin
        new_read[s][a_vwr] = 1'b1;
      end
      if (new_b[s]) begin
        new_read[s][b_vwr] = 1'b1;
      end
    end
  end

  // Loop ends at fetch
  // A level on its last pass disarms and leaves the decision to the next
  // armed level below with the same end.
  always_comb begin
    decided = 1'b0;
    fetch_take = '0;
    fetch_exit = '0;
    fetch_next = f1_pc + 8'd1;
    for (int level = 3; level >= 0; level--) begin
      if (fetch_armed[level] && loop_end[level] == f1_pc && !decided) begin
        if (fetch_left[level] != 12'd0) begin
          fetch_take[level] = 1'b1;
          fetch_next = loop_start[level];
          decided = 1'b1;
        end else begin
          fetch_exit[level] = 1'b1;
        end
      end
    end
  end

  // IS: stall and issue
  assign ring_in_wait = plan_ring_in[0] && in_empty;
  assign ring_out_wait = plan_ring_out[0] && out_full;
  assign stall = hz_stall || ring_in_wait || ring_out_wait;

  // A halt stops before a word that has not started, and lets a split word finish.
  assign block = !started && (halt || halt_pending);
  assign issue = running && is_valid && !block && !stall;
  assign word_done = issue && plan_last[0];
  assign is_free = !is_valid || word_done;
  assign advance = f1_valid && is_free;
  assign held = running && is_valid && !block && stall;

  assign jump_taken = word_done && is_cf_op == CF_JUMP;
  assign arm = word_done && is_cf_op == CF_LOOP;
  assign finish = word_done && (single || halt || halt_pending || is_cf_op == CF_HALT);
  assign quiesce = running && block;
  assign stop = finish || quiesce;

  // F0
  always_comb begin
    if (redirect) begin
      fetch_addr = pc;
    end else if (advance) begin
      fetch_addr = fetch_next;
    end else begin
      fetch_addr = f1_pc;
    end
  end

  assign fetch_en = running;

  // Run control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      redirect <= 1'b0;
      single <= 1'b0;
      halt_pending <= 1'b0;
      pc <= 8'd0;
    end else if (!running) begin
      if (start || resume || step) begin
        running <= 1'b1;
        redirect <= 1'b1;
        single <= !start && !resume;
        halt_pending <= halt;
      end
      if (start) begin
        pc <= start_pc;
      end
    end else if (stop) begin
      running <= 1'b0;
      redirect <= 1'b0;
      single <= 1'b0;
      halt_pending <= 1'b0;
      if (quiesce) begin
        if (is_valid) begin
          pc <= is_pc;
        end else if (f1_valid) begin
          pc <= f1_pc;
        end
      end else if (jump_taken) begin
        pc <= is_cf_start;
      end else begin
        pc <= f1_pc;
      end
    end else begin
      redirect <= jump_taken;
      if (jump_taken) begin
        pc <= is_cf_start;
      end
      if (halt) begin
        halt_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      is_valid <= 1'b0;
      started <= 1'b0;
    end else if (!running || stop || jump_taken) begin
      f1_valid <= 1'b0;
      is_valid <= 1'b0;
      started <= 1'b0;
    end else begin
      if (redirect) begin
        f1_valid <= 1'b1;
      end
      if (advance) begin
        is_valid <= 1'b1;
        started <= 1'b0;
      end else if (word_done) begin
        is_valid <= 1'b0;
        started <= 1'b0;
      end else if (issue) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      f1_pc <= fetch_addr;
    end
  end

  // Loop state
  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      if (rst || (start && !running)) begin
        loop_armed[level] <= 1'b0;
      end else if (arm && is_cf_level == 2'(level)) begin
        loop_armed[level] <= 1'b1;
        loop_left[level] <= is_cf_left;
        loop_start[level] <= is_cf_start;
        loop_end[level] <= is_cf_end;
      end else if (word_done && is_take[level]) begin
        loop_left[level] <= loop_left[level] - 12'd1;
      end else if (word_done && is_exit[level]) begin
        loop_armed[level] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      if (rst) begin
        fetch_armed[level] <= 1'b0;
      end else if (arm && is_cf_level == 2'(level)) begin
        fetch_armed[level] <= 1'b1;
        fetch_left[level] <= is_cf_left;
      end else if (redirect) begin
        fetch_armed[level] <= loop_armed[level];
        fetch_left[level] <= loop_left[level];
      end else if (advance && fetch_take[level]) begin
        fetch_left[level] <= fetch_left[level] - 12'd1;
      end else if (advance && fetch_exit[level]) begin
        fetch_armed[level] <= 1'b0;
      end
    end
  end

  // F1 to IS
  always_ff @(posedge clk) begin
    if (advance) begin
      is_pc <= f1_pc;
      is_take <= fetch_take;
      is_exit <= fetch_exit;
      plan_read <= new_read;
      plan_last <= new_last;
      plan_a <= new_a;
      plan_b <= new_b;
      plan_xfer <= new_xfer;
      plan_load <= new_xfer & {3{fd_load}};
      plan_ring_in <= new_xfer & {3{fd_load && fd_rt_src == SRC_RING}};
      plan_ring_out <= new_xfer & {3{fd_store && fd_rt_src == SRC_RING}};

      is_store <= fd_store;
      is_rt_vwr <= fd_rt_vwr;
      is_rt_src <= fd_rt_src;
      is_rt_agu <= fetch_data[7:6];
      is_rt_sreg <= fetch_data[11:8];
      is_rt_post <= fetch_data[12] && (fd_load || fd_store);
      is_rt_row <= fetch_data[22:13];
      is_op <= fetch_data[25:24];
      is_wb <= fetch_data[26];
      is_acc <= fetch_data[27];
      is_iq <= fetch_data[29:28];
      is_half <= fetch_data[30];
      is_a_addr <= fd_a_addr;
      is_b_addr <= fd_b_addr;
      is_b_bcast <= fetch_data[43];
      is_b_lane <= fetch_data[46:44];
      is_a_offset <= fetch_data[49:47];
      is_d_addr <= fd_d_addr;
      is_shift <= fetch_data[64:60];
      is_round <= fetch_data[65];
      is_sat <= fetch_data[66];
      is_sc_op <= fetch_data[69:68];
      is_sc_dst <= fetch_data[73:70];
      is_sc_base <= sc_base;
      is_sc_imm <= fetch_data[89:74];
      is_cf_op <= fetch_data[91:90];
      is_cf_level <= fetch_data[93:92];
      is_cf_start <= fetch_data[101:94];
      is_cf_end <= fetch_data[109:102];
      is_cf_left <= fetch_data[121:110] - 12'd1;
    end else if (issue) begin
      plan_read <= {4'd0, plan_read[2:1]};
      plan_last <= {1'b1, plan_last[2:1]};
      plan_a <= {1'b0, plan_a[2:1]};
      plan_b <= {1'b0, plan_b[2:1]};
      plan_xfer <= {1'b0, plan_xfer[2:1]};
      plan_load <= {1'b0, plan_load[2:1]};
      plan_ring_in <= {1'b0, plan_ring_in[2:1]};
      plan_ring_out <= {1'b0, plan_ring_out[2:1]};
    end
  end

  // Interlock request for the step at issue
  assign hz_read = plan_read[0];
  assign hz_load = plan_load[0];
  assign hz_load_vwr = is_rt_vwr;
  assign hz_wb = plan_last[0] && is_wb;
  assign hz_wb_vwr = is_d_addr[3:2];
  assign hz_issue = issue;

  // Row address
  always_comb begin
    case (is_rt_src)
      2'd0: row_address = is_rt_row;
      2'd1: row_address = agu_row[is_rt_agu];
      2'd2: row_address = sreg[is_rt_sreg][9:0] + is_rt_row;
      default: row_address = is_store ? out_row : in_row;
    endcase
  end

  // Side effects of the issuing step
  assign in_pop = issue && plan_ring_in[0];
  assign out_push = issue && plan_ring_out[0];

  always_comb begin
    agu_step = '0;
    agu_set = '0;
    if (issue && plan_xfer[0] && is_rt_src == SRC_AGU && is_rt_post) begin
      agu_step[is_rt_agu] = 1'b1;
    end
    if (word_done && is_sc_op == SC_AGU) begin
      agu_set[is_sc_dst[1:0]] = 1'b1;
    end
  end

  assign agu_value = is_sc_imm[9:0];
  assign sreg_we = word_done && (is_sc_op == SC_SET || is_sc_op == SC_ADD);
  assign sreg_index = is_sc_dst;
  assign sreg_wdata = (is_sc_op == SC_SET) ? is_sc_imm : sreg[is_sc_dst] + is_sc_imm;

  // Issue registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid <= 1'b0;
      op_a_load <= 1'b0;
      op_b_load <= 1'b0;
      op_valid <= 1'b0;
      op_code <= 2'd0;
      op_wb <= 1'b0;
    end else begin
      rt_valid <= issue && plan_xfer[0];
      op_a_load <= issue && plan_a[0];
      op_b_load <= issue && plan_b[0];
      op_valid <= word_done && (is_op != 2'd0 || is_wb);
      op_code <= word_done ? is_op : 2'd0;
      op_wb <= word_done && is_wb;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rt_store <= is_store;
      rt_vwr <= is_rt_vwr;
      rt_row <= row_address;
      op_a_addr <= is_a_addr;
      op_b_addr <= is_b_addr;
      op_b_bcast <= is_b_bcast;
      op_b_lane <= is_b_lane;
      op_a_offset <= is_a_offset;
      op_acc <= is_acc;
      op_iq <= is_iq;
      op_half <= is_half;
      op_d_addr <= is_d_addr;
      op_shift <= is_shift;
      op_round <= is_round;
      op_sat <= is_sat;
    end
  end

  // Counter events, one cycle late
  // A held step counts under the first cause in the order VWR, input ring, output ring.
  always_ff @(posedge clk) begin
    if (rst) begin
      perf_word <= 1'b0;
      perf_simd <= 1'b0;
      perf_split <= 1'b0;
      perf_stall_vwr <= 1'b0;
      perf_stall_in <= 1'b0;
      perf_stall_out <= 1'b0;
    end else begin
      perf_word <= word_done;
      perf_simd <= word_done && is_op != 2'd0;
      perf_split <= issue && !plan_last[0];
      perf_stall_vwr <= held && hz_stall;
      perf_stall_in <= held && !hz_stall && ring_in_wait;
      perf_stall_out <= held && !hz_stall && !ring_in_wait && ring_out_wait;
    end
  end

  // Drain
  // A word's last VWR write lands six cycles after its issue. Reset counts
  // as drained, since the words in flight are dropped with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 3'd6;
    end else if (issue) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != 3'd6) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign drained = !running && quiet_count == 3'd6;

endmodule
