// Host register testbench: register map, config errors and memory access

module csr_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;

  logic              req_valid = 1'b0;
  logic              req_write = 1'b0;
  logic              req_wide = 1'b0;
  logic [16:0]       req_addr = '0;
  logic [127:0]      req_wdata = '0;
  logic              rsp_valid;
  logic              rsp_error;
  logic [31:0]       rsp_rdata;

  logic              seq_start;
  logic              seq_resume;
  logic              seq_step;
  logic              seq_halt;
  logic [7:0]        start_pc;
  logic              running = 1'b0;
  logic              perf_word = 1'b0;

  logic [9:0]        in_base;
  logic [10:0]       in_len;
  logic [10:0]       in_hist;
  logic              in_restart;
  logic [9:0]        out_base;
  logic [10:0]       out_len;
  logic              out_restart;

  logic [3:0][9:0]   agu_base;
  logic [3:0][9:0]   agu_stride;
  logic [3:0][10:0]  agu_len;
  logic [3:0]        agu_host_set;
  logic [9:0]        agu_host_value;
  logic [3:0][9:0]   agu_offset;
  logic [3:0][9:0]   agu_row;
  logic [9:0]        in_row;
  logic [9:0]        out_row;

  logic [15:0][15:0] sreg;
  logic              sreg_host_we;
  logic [3:0]        sreg_host_index;
  logic [15:0]       sreg_host_wdata;

  logic              cs_host_en;
  logic              cs_host_we;
  logic [7:0]        cs_host_addr;
  logic [127:0]      cs_host_wdata;
  logic [127:0]      cs_host_rdata;
  logic [127:0]      fetch_data;

  logic              sp_host_req;
  logic              sp_host_we;
  logic [9:0]        sp_host_row;
  logic [1:0]        sp_host_word;
  logic [127:0]      sp_host_wdata;
  logic              sp_host_grant;
  logic              sp_host_rvalid = 1'b0;
  logic [3:0][127:0] sp_row_data = '0;
  logic [127:0]      sp_last_write;
  int                grant_delay = 0;

  csr #(.LANES(8)) u_csr (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_wide        (req_wide),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .seq_start       (seq_start),
    .seq_resume      (seq_resume),
    .seq_step        (seq_step),
    .seq_halt        (seq_halt),
    .start_pc        (start_pc),
    .running         (running),
    .drained         (!running),
    .pc              (8'h5A),
    .perf_word       (perf_word),
    .perf_simd       (1'b0),
    .perf_split      (1'b0),
    .perf_stall_vwr  (1'b0),
    .perf_stall_in   (1'b0),
    .perf_stall_out  (1'b0),
    .in_base         (in_base),
    .in_len          (in_len),
    .in_hist         (in_hist),
    .in_restart      (in_restart),
    .in_count        (11'd3),
    .in_empty        (1'b1),
    .out_base        (out_base),
    .out_len         (out_len),
    .out_restart     (out_restart),
    .out_count       (11'd0),
    .out_full        (1'b0),
    .agu_base        (agu_base),
    .agu_stride      (agu_stride),
    .agu_len         (agu_len),
    .agu_host_set    (agu_host_set),
    .agu_host_value  (agu_host_value),
    .agu_offset      (agu_offset),
    .sreg            (sreg),
    .sreg_host_we    (sreg_host_we),
    .sreg_host_index (sreg_host_index),
    .sreg_host_wdata (sreg_host_wdata),
    .cs_host_en      (cs_host_en),
    .cs_host_we      (cs_host_we),
    .cs_host_addr    (cs_host_addr),
    .cs_host_wdata   (cs_host_wdata),
    .cs_host_rdata   (cs_host_rdata),
    .sp_host_req     (sp_host_req),
    .sp_host_we      (sp_host_we),
    .sp_host_row     (sp_host_row),
    .sp_host_word    (sp_host_word),
    .sp_host_wdata   (sp_host_wdata),
    .sp_host_grant   (sp_host_grant),
    .sp_host_rvalid  (sp_host_rvalid),
    .sp_row_data     (sp_row_data)
  );

  control_store u_control_store (
    .clk        (clk),
    .rst        (rst),
    .fetch_en   (1'b0),
    .fetch_addr (8'd0),
    .fetch_data (fetch_data),
    .host_en    (cs_host_en),
    .host_we    (cs_host_we),
    .host_addr  (cs_host_addr),
    .host_wdata (cs_host_wdata),
    .host_rdata (cs_host_rdata)
  );

  scalar_rf u_scalar_rf (
    .clk        (clk),
    .rst        (rst),
    .seq_we     (1'b0),
    .seq_index  (4'd0),
    .seq_wdata  (16'd0),
    .host_we    (sreg_host_we),
    .host_index (sreg_host_index),
    .host_wdata (sreg_host_wdata),
    .sreg       (sreg)
  );

  agu u_agu (
    .clk         (clk),
    .rst         (rst),
    .agu_base    (agu_base),
    .agu_stride  (agu_stride),
    .agu_len     (agu_len),
    .host_set    (agu_host_set),
    .host_value  (agu_host_value),
    .seq_step    (4'd0),
    .seq_set     (4'd0),
    .seq_value   (10'd0),
    .agu_offset  (agu_offset),
    .agu_row     (agu_row),
    .in_base     (in_base),
    .in_len      (in_len),
    .in_restart  (in_restart),
    .in_pop      (1'b0),
    .in_row      (in_row),
    .out_base    (out_base),
    .out_len     (out_len),
    .out_restart (out_restart),
    .out_push    (1'b0),
    .out_row     (out_row)
  );

  always #1 clk = ~clk;

  // Bank grant after a few cycles, read data three cycles after the grant
  logic [2:0] read_pipe = '0;

  assign sp_host_grant = sp_host_req && grant_delay == 0;

  always @(posedge clk) begin
    if (sp_host_req && grant_delay != 0) begin
      grant_delay <= grant_delay - 1;
    end
    read_pipe <= {read_pipe[1:0], sp_host_grant && !sp_host_we};
    sp_host_rvalid <= read_pipe[1];
    if (sp_host_grant && sp_host_we) begin
      sp_last_write <= sp_host_wdata;
    end
  end

  // Strobe counts
  int responses = 0;
  int starts = 0;
  int in_restarts = 0;

  always @(posedge clk) begin
    responses <= responses + int'(rsp_valid);
    starts <= starts + int'(seq_start);
    in_restarts <= in_restarts + int'(in_restart);
  end

  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // One request in the way the host bridge presents it, answered exactly once
  task automatic access(input logic write, input logic wide, input int address, input logic [127:0] data,
                        output logic error, output logic [31:0] rdata);
    int previous = responses;
    int limit = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_wide = wide;
    req_addr = 17'(address);
    req_wdata = data;
    @(negedge clk);
    req_valid = 1'b0;
    while (!rsp_valid && limit < 50) begin
      @(negedge clk);
      limit++;
    end
    error = rsp_error;
    rdata = rsp_rdata;
    repeat (4) @(negedge clk);
    check($sformatf("one response at 0x%05x", address), responses == previous + 1);
  endtask

  task automatic expect_read(int address, logic [31:0] value);
    logic        error;
    logic [31:0] rdata;
    access(1'b0, 1'b0, address, '0, error, rdata);
    if (error || rdata != value) begin
      $display("read 0x%05x: %08x error %0d, expected %08x", address, rdata, error, value);
    end
    check($sformatf("read 0x%05x", address), !error && rdata == value);
  endtask

  task automatic expect_write(int address, logic [127:0] data, logic wide, logic expect_error);
    logic        error;
    logic [31:0] rdata;
    access(1'b1, wide, address, data, error, rdata);
    check($sformatf("write 0x%05x", address), error == expect_error);
  endtask

  initial begin
    logic        error;
    logic [31:0] rdata;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Identity and status
    expect_read(17'h00000, 32'h5244_0108);
    expect_read(17'h00008, 32'h0000_000E);
    expect_read(17'h00010, 32'h0000_005A);
    expect_read(17'h0002C, 32'h0000_0003);
    expect_read(17'h00100, 32'h0000_0000);
    expect_write(17'h00A00, 128'h1234, 1'b0, 1'b0);

    // Config registers while halted, with the ring restart
    expect_write(17'h0000C, 128'h1_23, 1'b0, 1'b0);
    expect_read(17'h0000C, 32'h0000_0023);
    expect_write(17'h00020, 128'h7_FF, 1'b0, 1'b0);
    expect_read(17'h00020, 32'h0000_03FF);
    check("input ring restart", in_restarts == 1 && in_row == 10'h3FF);
    expect_write(17'h00054, 128'h5, 1'b0, 1'b0);
    expect_write(17'h00058, 128'h9, 1'b0, 1'b0);
    expect_write(17'h0005C, 128'h4, 1'b0, 1'b0);
    expect_read(17'h0005C, 32'h0000_0004);
    expect_read(17'h00058, 32'h0000_0009);
    expect_write(17'h000C8, 128'hBEEF, 1'b0, 1'b0);
    expect_read(17'h000C8, 32'h0000_BEEF);

    // Control store: a wide write, then each quarter
    expect_write(17'h01230, 128'h4444_4444_3333_3333_2222_2222_1111_1111, 1'b1, 1'b0);
    expect_read(17'h01230, 32'h1111_1111);
    expect_read(17'h01234, 32'h2222_2222);
    expect_read(17'h01238, 32'h3333_3333);
    expect_read(17'h0123C, 32'h4444_4444);

    // Scratchpad: the request waits for its grant
    grant_delay = 3;
    expect_write(17'h10040, 128'hCAFE, 1'b1, 1'b0);
    check("scratchpad write data", sp_last_write == 128'hCAFE);
    sp_row_data[2] = 128'h0000_0000_0000_0000_DDDD_DDDD_0000_0000;
    grant_delay = 2;
    expect_read(17'h10064, 32'hDDDD_DDDD);

    // While running: config writes and memory accesses get ERROR and do nothing
    running = 1'b1;
    expect_write(17'h00020, 128'h12, 1'b0, 1'b1);
    check("no restart while running", in_restarts == 1);
    expect_read(17'h00020, 32'h0000_03FF);
    access(1'b0, 1'b0, 17'h01230, '0, error, rdata);
    check("control store read while running", error);
    access(1'b1, 1'b1, 17'h10040, 128'h1, error, rdata);
    check("scratchpad write while running", error && sp_last_write == 128'hCAFE);
    expect_write(17'h00004, 128'h2, 1'b0, 1'b0);

    // Counters, cleared by PERF_CLEAR and by an effective START
    repeat (5) @(negedge clk);
    perf_word = 1'b1;
    repeat (3) @(negedge clk);
    perf_word = 1'b0;
    running = 1'b0;
    expect_read(17'h00088, 32'h0000_0003);
    expect_write(17'h0009C, 128'h0, 1'b0, 1'b0);
    expect_read(17'h00088, 32'h0000_0000);
    perf_word = 1'b1;
    @(negedge clk);
    perf_word = 1'b0;
    expect_write(17'h00004, 128'h1, 1'b0, 1'b0);
    check("start pulse", starts == 1);
    expect_read(17'h00088, 32'h0000_0000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "csr testbench failed");
    end
    $finish;
  end

endmodule
