// Unit testbench of the row slices, bank arbiter and stream units

module rows_tb;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // The core reset follows the pin through two flops, as in the top
  logic rst_stage;
  always_ff @(posedge clk) begin
    rst_stage <= ~rst_n_pin;
    rst <= rst_stage;
  end

  // Stimulus, driven on the falling edge
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic [9:0]   in_base = 10'd100;
  logic [10:0]  in_len = 11'd5;
  logic [10:0]  in_hist = 11'd1;
  logic         in_restart = 1'b0;
  logic         in_pop = 1'b0;
  logic [10:0]  in_count;
  logic         in_empty;
  logic [9:0]   out_base = 10'd1021;
  logic [10:0]  out_len = 11'd3;
  logic         out_restart = 1'b0;
  logic         out_push = 1'b0;
  logic [10:0]  out_count;
  logic         out_full;

  logic         rt_valid = 1'b0;
  logic         rt_store = 1'b0;
  logic [1:0]   rt_vwr = '0;
  logic [9:0]   rt_row = '0;

  logic         host_req = 1'b0;
  logic         host_we = 1'b0;
  logic [9:0]   host_row = '0;
  logic [1:0]   host_word = '0;
  logic [127:0] host_wdata = '0;
  logic         host_grant;
  logic         host_rvalid;

  logic [1:0]   a_vwr = '0;
  logic [1:0]   b_vwr = '0;
  logic         res_valid = 1'b0;
  logic [1:0]   res_vwr = '0;
  logic [1:0]   res_word = '0;
  logic [7:0]   res_mask = '0;
  logic [127:0] res_data = '0;

  // Units as connected in the top
  logic              sin_req;
  logic [9:0]        sin_row;
  logic              sin_grant;
  logic              sout_req;
  logic [9:0]        sout_row;
  logic              sout_grant;
  logic              sout_loaded;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0]        slice_write;
  logic [1:0]        wdata_sel;
  logic [1:0]        store_vwr;
  logic [1:0]        read_bank;
  logic              row_capture;
  logic              vwr_load;
  logic [1:0]        vwr_load_sel;
  logic [3:0]        sin_beat;
  logic [127:0]      sin_beat_data;
  logic [3:0][127:0] slice_sout_data;
  logic [3:0][127:0] slice_row_data;
  logic [3:0][127:0] slice_a_data;
  logic [3:0][127:0] slice_b_data;

  bank_arbiter u_bank_arbiter (
    .clk          (clk),
    .rst          (rst),
    .rt_valid     (rt_valid),
    .rt_store     (rt_store),
    .rt_vwr       (rt_vwr),
    .rt_row       (rt_row),
    .sin_req      (sin_req),
    .sin_row      (sin_row),
    .sin_grant    (sin_grant),
    .sout_req     (sout_req),
    .sout_row     (sout_row),
    .sout_grant   (sout_grant),
    .sout_loaded  (sout_loaded),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_row     (host_row),
    .host_word    (host_word),
    .host_grant   (host_grant),
    .host_rvalid  (host_rvalid),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .slice_write  (slice_write),
    .wdata_sel    (wdata_sel),
    .store_vwr    (store_vwr),
    .read_bank    (read_bank),
    .row_capture  (row_capture),
    .vwr_load     (vwr_load),
    .vwr_load_sel (vwr_load_sel)
  );

  stream_in u_stream_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_base       (in_base),
    .in_len        (in_len),
    .in_hist       (in_hist),
    .in_restart    (in_restart),
    .in_pop        (in_pop),
    .in_count      (in_count),
    .in_empty      (in_empty),
    .beat          (sin_beat),
    .beat_data     (sin_beat_data),
    .write_req     (sin_req),
    .write_row     (sin_row),
    .write_grant   (sin_grant)
  );

  stream_out u_stream_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_base      (out_base),
    .out_len       (out_len),
    .out_restart   (out_restart),
    .out_push      (out_push),
    .out_count     (out_count),
    .out_full      (out_full),
    .read_req      (sout_req),
    .read_row      (sout_row),
    .read_grant    (sout_grant),
    .staged        (sout_loaded),
    .stage_data    (slice_sout_data)
  );

  for (genvar w = 0; w < 4; w++) begin : g_slice
    row_slice #(.SLICE(w)) u_row_slice (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .bank_ce      (bank_ce),
      .bank_we      (bank_we & {4{slice_write[w]}}),
      .bank_addr    (bank_addr),
      .wdata_sel    (wdata_sel),
      .store_vwr    (store_vwr),
      .host_wdata   (host_wdata),
      .read_bank    (read_bank),
      .row_capture  (row_capture),
      .vwr_load     (vwr_load),
      .vwr_load_sel (vwr_load_sel),
      .sout_load    (sout_loaded),
      .a_vwr        (a_vwr),
      .b_vwr        (b_vwr),
      .a_data       (slice_a_data[w]),
      .b_data       (slice_b_data[w]),
      .res_write    (res_valid && res_word == w),
      .res_vwr      (res_vwr),
      .res_mask     (res_mask),
      .res_data     (res_data),
      .sin_beat     (sin_beat[w]),
      .sin_data     (sin_beat_data),
      .sout_data    (slice_sout_data[w]),
      .row_data     (slice_row_data[w])
    );
  end

  // Arbiter alone, for the bank examples of the specification
  logic       x_rt_valid;
  logic       x_rt_store;
  logic [9:0] x_rt_row;
  logic       x_sin_req;
  logic [9:0] x_sin_row;
  logic       x_sin_grant;
  logic       x_sout_req;
  logic [9:0] x_sout_row;
  logic       x_sout_grant;
  logic       x_host_req;
  logic       x_host_we;
  logic [9:0] x_host_row;
  logic       x_host_grant;
  logic [3:0] x_bank_ce;
  logic [3:0] x_bank_we;

  /* verilator lint_off PINCONNECTEMPTY */
  bank_arbiter u_arbiter_alone (
    .clk          (clk),
    .rst          (rst),
    .rt_valid     (x_rt_valid),
    .rt_store     (x_rt_store),
    .rt_vwr       (2'd0),
    .rt_row       (x_rt_row),
    .sin_req      (x_sin_req),
    .sin_row      (x_sin_row),
    .sin_grant    (x_sin_grant),
    .sout_req     (x_sout_req),
    .sout_row     (x_sout_row),
    .sout_grant   (x_sout_grant),
    .sout_loaded  (),
    .host_req     (x_host_req),
    .host_we      (x_host_we),
    .host_row     (x_host_row),
    .host_word    (2'd0),
    .host_grant   (x_host_grant),
    .host_rvalid  (),
    .bank_ce      (x_bank_ce),
    .bank_we      (x_bank_we),
    .bank_addr    (),
    .slice_write  (),
    .wdata_sel    (),
    .store_vwr    (),
    .read_bank    (),
    .row_capture  (),
    .vwr_load     (),
    .vwr_load_sel ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Beat n of the input stream
  function automatic logic [127:0] pattern(input int n);
    return {n[31:0], 32'h5a00_0000 ^ n[31:0], ~n[31:0], 32'h0123_4567 + n[31:0] * 7};
  endfunction

  // Input source
  int     sent = 0;
  int     in_rate = 100;
  int     accepted_cycles = 0;
  logic   count_rate = 1'b0;

  logic   row_end = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      sent <= sent + 1;
      if (count_rate) begin
        accepted_cycles <= accepted_cycles + 1;
      end
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid <= $urandom_range(99) < in_rate && !(row_end && sent % 4 == 0);
    s_axis_tdata <= pattern(sent);
  end

  // Output sink, in input order
  int     received = 0;
  int     out_rate = 100;
  int     sent_cycles = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tdata !== pattern(received)) begin
        fail($sformatf("output beat %0d is %h", received, m_axis_tdata));
      end
      received++;
      if (count_rate) begin
        sent_cycles++;
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(99) < out_rate;
  end

  // Sequencer model
  // Each row is popped into a VWR and stored to the output ring three cycles
  // later, with up to four rows held in the VWRs.
  logic       loop_on = 1'b0;
  int         load_rate = 100;
  int         load_time [4];
  int         in_pointer = 0;
  int         out_pointer = 0;
  int         head = 0;
  int         tail = 0;
  logic       issue_valid;
  logic       issue_store;
  logic [1:0] issue_vwr;
  logic [9:0] issue_row;

  always @(negedge clk) begin
    issue_valid = 1'b0;
    issue_store = 1'b0;
    issue_vwr = '0;
    issue_row = '0;
    in_pop <= 1'b0;
    out_push <= 1'b0;
    if (loop_on && !rst) begin
      if (tail != head && cycle >= load_time[tail % 4] + 3 && !out_full) begin
        issue_valid = 1'b1;
        issue_store = 1'b1;
        issue_vwr = 2'(tail % 4);
        issue_row = 10'(int'(out_base) + out_pointer);
        out_push <= 1'b1;
        out_pointer = (out_pointer + 1) % int'(out_len);
        tail++;
      end else if (head - tail < 4 && !in_empty && $urandom_range(99) < load_rate) begin
        issue_valid = 1'b1;
        issue_vwr = 2'(head % 4);
        issue_row = 10'(int'(in_base) + in_pointer);
        in_pop <= 1'b1;
        in_pointer = (in_pointer + 1) % int'(in_len);
        load_time[head % 4] = cycle;
        head++;
      end
    end
  end

  // Row transfer registered into the next cycle, like the sequencer's rt_*
  always @(posedge clk) begin
    rt_valid <= issue_valid;
    rt_store <= issue_store;
    rt_vwr <= issue_vwr;
    rt_row <= issue_row;
  end

  // Rules that must hold every cycle
  logic sin_grant_1;
  int   beats_in = 0;
  int   rows_in = 0;

  always @(posedge clk) begin
    sin_grant_1 <= sin_grant;
    if (rst) begin
      beats_in <= 0;
      rows_in <= 0;
    end else begin
      beats_in <= beats_in + int'(s_axis_tvalid && s_axis_tready);
      rows_in <= rows_in + int'(sin_grant);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (sin_grant_1 && in_empty) begin
        fail("row written last cycle cannot be popped");
      end
      if (beats_in - 4 * rows_in > 8) begin
        fail("more than eight beats held");
      end
      if ($countones(bank_we) > 1) begin
        fail("two row writes in one cycle");
      end
      if ($countones(bank_ce & ~bank_we) > 1) begin
        fail("two row reads in one cycle");
      end
      if (rt_valid && !bank_ce[rt_row[1:0]]) begin
        fail("sequencer row transfer not granted");
      end
      if (in_count + in_hist > in_len && in_len != 0) begin
        fail("input ring overrun");
      end
      if (out_count > out_len) begin
        fail("output ring overrun");
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic host_access(input logic write, input logic [9:0] row, input logic [1:0] word,
                             input logic [127:0] data, output logic [127:0] rdata);
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_row = row;
    host_word = word;
    host_wdata = data;
    #1;
    while (!host_grant) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    host_req = 1'b0;
    rdata = '0;
    if (!write) begin
      @(negedge clk);
      if (!host_rvalid) begin
        fail("host read without rvalid two cycles after the grant");
      end
      rdata = slice_row_data[word];
    end
  endtask

  logic [127:0] read_back;

  initial begin
    // Reset, with the ports checked while only the pin is low
    s_axis_tdata = '0;
    wait_cycles(6);
    if (s_axis_tready || m_axis_tvalid) begin
      fail("stream handshake open in reset");
    end
    rst_n_pin = 1'b1;
    wait_cycles(6);
    if (!s_axis_tready) begin
      fail("input not ready after reset");
    end

    // Bank examples of the specification, with a load and then a store
    x_rt_valid = 1'b1;
    x_rt_store = 1'b0;
    x_rt_row = 10'd4;
    x_sin_req = 1'b1;
    x_sin_row = 10'd8;
    x_sout_req = 1'b1;
    x_sout_row = 10'd6;
    x_host_req = 1'b1;
    x_host_we = 1'b1;
    x_host_row = 10'd7;
    #1;
    if (x_sin_grant || x_sout_grant || x_host_grant || x_bank_ce != 4'b0001) begin
      fail("bank example with a load");
    end
    x_rt_store = 1'b1;
    x_rt_row = 10'd5;
    x_sin_row = 10'd9;
    #1;
    if (x_sin_grant || !x_sout_grant || x_host_grant || x_bank_ce != 4'b0110 || x_bank_we != 4'b0010) begin
      fail("bank example with a store");
    end
    x_rt_valid = 1'b0;
    x_sout_req = 1'b0;
    x_sin_row = 10'd8;
    x_host_we = 1'b0;
    #1;
    if (!x_sin_grant || !x_host_grant || x_bank_we != 4'b0001 || x_bank_ce != 4'b1001) begin
      fail("input write beside a host read");
    end

    // Host words, and a result word with four lanes into VWR 2 of slice 1
    host_access(1'b1, 10'd513, 2'd2, {4{32'hcafe_f00d}}, read_back);
    host_access(1'b1, 10'd513, 2'd1, {4{32'h1111_2222}}, read_back);
    host_access(1'b0, 10'd513, 2'd2, '0, read_back);
    if (read_back !== {4{32'hcafe_f00d}}) begin
      fail($sformatf("host read back %h", read_back));
    end
    host_access(1'b0, 10'd513, 2'd1, '0, read_back);
    if (read_back !== {4{32'h1111_2222}}) begin
      fail($sformatf("host read back of the other word %h", read_back));
    end

    @(negedge clk);
    res_valid = 1'b1;
    res_vwr = 2'd2;
    res_word = 2'd1;
    res_mask = 8'hff;
    res_data = {8{16'h7777}};
    @(negedge clk);
    res_mask = 8'h0f;
    res_data = {8{16'h1234}};
    @(negedge clk);
    res_valid = 1'b0;
    a_vwr = 2'd2;
    b_vwr = 2'd2;
    @(negedge clk);
    if (slice_a_data[1] !== {{4{16'h7777}}, {4{16'h1234}}} || slice_b_data[1] !== slice_a_data[1]) begin
      fail($sformatf("result word with a half mask %h", slice_a_data[1]));
    end

    // Stream loop at full rate: input, load, store, output
    loop_on = 1'b1;
    wait_cycles(200);
    count_rate = 1'b1;
    wait_cycles(400);
    count_rate = 1'b0;
    $display("full rate loop: %0d input and %0d output beats in 400 cycles", accepted_cycles, sent_cycles);
    if (accepted_cycles < 396 || sent_cycles < 396) begin
      fail("loop below one beat a cycle");
    end

    // Random valid and ready
    in_rate = 70;
    out_rate = 60;
    load_rate = 50;
    wait_cycles(3000);
    load_rate = 100;
    out_rate = 20;
    wait_cycles(1000);
    in_rate = 100;
    out_rate = 100;
    wait_cycles(1000);

    // Drain at a row boundary
    row_end = 1'b1;
    wait_cycles(100);
    if (sent != received) begin
      fail($sformatf("loop did not drain: %0d in, %0d out", sent, received));
    end
    $display("loop: %0d beats through", received);

    // Output burst from a full output ring, then the pin reset mid-stream
    row_end = 1'b0;
    in_rate = 100;
    out_rate = 0;
    wait_cycles(100);
    accepted_cycles = 0;
    sent_cycles = 0;
    out_rate = 100;
    count_rate = 1'b1;
    wait_cycles(12);
    count_rate = 1'b0;
    $display("after a stall: %0d output beats in the first 12 cycles", sent_cycles);

    // The ports close with the synchronized reset, on the second edge
    @(negedge clk);
    rst_n_pin = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    if (s_axis_tready || m_axis_tvalid) begin
      fail("stream handshake open once the synchronized reset is up");
    end
    wait_cycles(5);
    rst_n_pin = 1'b1;
    loop_on = 1'b0;
    wait_cycles(4);
    if (in_count != 0 || out_count != 0 || !in_empty || m_axis_tvalid) begin
      fail("rings not empty after reset");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
