// Unit testbench of the host register read into the response data

module csr_tb;

  localparam int LANES = 8;
  localparam int CYCLES = 200000;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CS_DATA = 3'd2;
  localparam logic [2:0] SP_READ = 3'd4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Stimulus, driven on the falling edge
  logic              req_valid = 1'b0;
  logic              req_write = 1'b0;
  logic              req_wide = 1'b0;
  logic [16:0]       req_addr = '0;
  logic [127:0]      req_wdata = '0;
  logic              running = 1'b0;
  logic              drained = 1'b0;
  logic [7:0]        pc = '0;
  logic [5:0]        perf = '0;
  logic [LANES-1:0]  sat_clamped = '0;
  logic [LANES-1:0]  sat_accumulated = '0;
  logic [10:0]       in_count = '0;
  logic              in_empty = 1'b0;
  logic [10:0]       out_count = '0;
  logic              out_full = 1'b0;
  logic [3:0][9:0]   agu_offset = '0;
  logic [15:0][15:0] sreg = '0;
  logic [127:0]      cs_host_rdata = '0;
  logic              sp_host_grant = 1'b0;
  logic              sp_host_rvalid = 1'b0;
  logic [3:0][127:0] sp_row_data = '0;

  logic              rsp_valid;
  logic              rsp_error;
  logic [31:0]       rsp_data;
  logic              seq_start;
  logic              seq_resume;
  logic              seq_step;
  logic              seq_halt;
  logic [7:0]        start_pc;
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
  logic              sreg_host_we;
  logic [3:0]        sreg_host_index;
  logic [15:0]       sreg_host_wdata;
  logic              cs_host_en;
  logic              cs_host_we;
  logic [7:0]        cs_host_addr;
  logic [127:0]      cs_host_wdata;
  logic              sp_host_req;
  logic              sp_host_we;
  logic [9:0]        sp_host_row;
  logic [1:0]        sp_host_word;
  logic [127:0]      sp_host_wdata;

  csr #(.LANES(LANES)) u_csr (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_wide        (req_wide),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .seq_start       (seq_start),
    .seq_resume      (seq_resume),
    .seq_step        (seq_step),
    .seq_halt        (seq_halt),
    .start_pc        (start_pc),
    .running         (running),
    .drained         (drained),
    .pc              (pc),
    .perf_word       (perf[0]),
    .perf_simd       (perf[1]),
    .perf_split      (perf[2]),
    .perf_stall_vwr  (perf[3]),
    .perf_stall_in   (perf[4]),
    .perf_stall_out  (perf[5]),
    .sat_clamped     (sat_clamped),
    .sat_accumulated (sat_accumulated),
    .in_base         (in_base),
    .in_len          (in_len),
    .in_hist         (in_hist),
    .in_restart      (in_restart),
    .in_count        (in_count),
    .in_empty        (in_empty),
    .out_base        (out_base),
    .out_len         (out_len),
    .out_restart     (out_restart),
    .out_count       (out_count),
    .out_full        (out_full),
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

  // Register map of release 1.2, by word of the first 256 bytes
  function automatic logic [31:0] register_model(input logic [16:0] address);
    logic [5:0] index;

    index = address[7:2];
    if (address[11:8] != 4'h0) begin
      return 32'd0;
    end
    case (index) inside
      6'h00: return {8'h52, 8'h44, 8'h01, 8'(LANES)};
      6'h02: return {27'd0, out_full, in_empty, drained, !running, running};
      6'h03: return {24'd0, start_pc};
      6'h04: return {24'd0, pc};
      6'h08: return {22'd0, in_base};
      6'h09: return {21'd0, in_len};
      6'h0A: return {21'd0, in_hist};
      6'h0B: return {21'd0, in_count};
      6'h0C: return {22'd0, out_base};
      6'h0D: return {21'd0, out_len};
      6'h0E: return {21'd0, out_count};
      [6'h10:6'h1F]: begin
        case (index[1:0])
          2'd0: return {22'd0, agu_base[index[3:2]]};
          2'd1: return {22'd0, agu_stride[index[3:2]]};
          2'd2: return {21'd0, agu_len[index[3:2]]};
          default: return {22'd0, agu_offset[index[3:2]]};
        endcase
      end
      [6'h20:6'h26]: return u_csr.perf_count[index[2:0]];
      [6'h30:6'h3F]: return {16'd0, sreg[index[3:0]]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] rdata_model();
    logic [2:0] state;

    state = u_csr.state;
    if (state == IDLE && req_valid && req_addr[16:12] == 5'h00 && !req_write) begin
      return register_model(req_addr);
    end
    if (state == CS_DATA) begin
      return cs_host_rdata[32*req_addr[3:2] +: 32];
    end
    if (state == SP_READ && sp_host_rvalid) begin
      return sp_row_data[req_addr[5:4]][32*req_addr[3:2] +: 32];
    end
    if (state == IDLE && req_valid) begin
      return 32'd0;
    end
    return u_csr.rsp_rdata;
  endfunction

  // Random address, mostly registers, with the unmapped page, the control
  // store and the scratchpad
  function automatic logic [16:0] random_address();
    case ($urandom_range(9))
      0: return {5'h00, 4'($urandom_range(1, 15)), 8'($urandom)};
      1: return {5'h01, 12'($urandom)};
      2: return {1'b1, 16'($urandom)};
      3: return 17'($urandom);
      default: return {5'h00, 4'h0, 8'($urandom)};
    endcase
  endfunction

  // Random drive
  // A request stays up until its response, as the host bridge holds it.
  // Writes go mostly to the configuration words so that they are read back.
  always @(negedge clk) begin
    if (!req_valid || rsp_valid || $urandom_range(15) == 0) begin
      req_valid <= $urandom_range(2) != 0;
      req_write <= $urandom_range(3) == 0;
      req_wide <= $urandom_range(1) == 0;
      req_addr <= random_address();
      req_wdata <= {$urandom, $urandom, $urandom, $urandom};
    end
    if ($urandom_range(99) == 0) begin
      running <= $urandom_range(1) == 0;
    end
    drained <= $urandom_range(1) == 0;
    pc <= 8'($urandom);
    perf <= 6'($urandom);
    sat_clamped <= ($urandom_range(7) == 0) ? LANES'($urandom) : '0;
    sat_accumulated <= ($urandom_range(7) == 0) ? LANES'($urandom) : '0;
    in_count <= 11'($urandom);
    in_empty <= $urandom_range(1) == 0;
    out_count <= 11'($urandom);
    out_full <= $urandom_range(1) == 0;
    for (int n = 0; n < 4; n++) begin
      agu_offset[n] <= 10'($urandom);
    end
    for (int n = 0; n < 16; n++) begin
      sreg[n] <= 16'($urandom);
    end
    cs_host_rdata <= {$urandom, $urandom, $urandom, $urandom};
    for (int w = 0; w < 4; w++) begin
      sp_row_data[w] <= {$urandom, $urandom, $urandom, $urandom};
    end
    sp_host_grant <= $urandom_range(2) == 0;
    sp_host_rvalid <= $urandom_range(2) == 0;
  end

  // Check
  int errors = 0;
  int register_reads = 0;
  int memory_reads = 0;
  logic [31:0] expected;
  logic [63:0] words_read = '0;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      expected = rdata_model();
      if (u_csr.state == IDLE && req_valid && req_addr[16:8] == 9'h000 && !req_write) begin
        register_reads++;
        words_read[req_addr[7:2]] = 1'b1;
      end
      if (u_csr.state == CS_DATA || (u_csr.state == SP_READ && sp_host_rvalid)) begin
        memory_reads++;
      end
      @(posedge clk);
      #1;
      if (u_csr.rsp_rdata !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: rsp_rdata %h, expected %h (address %h)", cycle, u_csr.rsp_rdata, expected, req_addr);
        end
      end
      @(negedge clk);
    end

    $display("csr: %0d cycles, %0d register reads over %0d words, %0d memory reads, %0d errors",
             CYCLES, register_reads, $countones(words_read), memory_reads, errors);
    if (errors != 0 || $countones(words_read) != 64) begin
      $fatal(1, "csr_tb failed");
    end
    $finish;
  end

endmodule
