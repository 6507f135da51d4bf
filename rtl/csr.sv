// Host registers and host access to the control store and scratchpad.
// One request from the host bridge is served at a time and answered with one
// response. Registers answer in the next cycle. Memory accesses are allowed
// only while the sequencer is halted and wait for the macro or the bank grant.

module csr #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              req_valid,
  input  logic              req_write,
  input  logic              req_wide,
  input  logic [16:0]       req_addr,
  input  logic [127:0]      req_wdata,
  output logic              rsp_valid,
  output logic              rsp_error,
  output logic [31:0]       rsp_rdata,

  output logic              seq_start,
  output logic              seq_resume,
  output logic              seq_step,
  output logic              seq_halt,
  output logic [7:0]        start_pc,
  input  logic              running,
  input  logic              drained,
  input  logic [7:0]        pc,

  input  logic              perf_word,
  input  logic              perf_simd,
  input  logic              perf_split,
  input  logic              perf_stall_vwr,
  input  logic              perf_stall_in,
  input  logic              perf_stall_out,

  output logic [9:0]        in_base,
  output logic [10:0]       in_len,
  output logic [10:0]       in_hist,
  output logic              in_restart,
  input  logic [10:0]       in_count,
  input  logic              in_empty,
  output logic [9:0]        out_base,
  output logic [10:0]       out_len,
  output logic              out_restart,
  input  logic [10:0]       out_count,
  input  logic              out_full,

  output logic [3:0][9:0]   agu_base,
  output logic [3:0][9:0]   agu_stride,
  output logic [3:0][10:0]  agu_len,
  output logic [3:0]        agu_host_set,
  output logic [9:0]        agu_host_value,
  input  logic [3:0][9:0]   agu_offset,

  input  logic [15:0][15:0] sreg,
  output logic              sreg_host_we,
  output logic [3:0]        sreg_host_index,
  output logic [15:0]       sreg_host_wdata,

  output logic              cs_host_en,
  output logic              cs_host_we,
  output logic [7:0]        cs_host_addr,
  output logic [127:0]      cs_host_wdata,
  input  logic [127:0]      cs_host_rdata,

  output logic              sp_host_req,
  output logic              sp_host_we,
  output logic [9:0]        sp_host_row,
  output logic [1:0]        sp_host_word,
  output logic [127:0]      sp_host_wdata,
  input  logic              sp_host_grant,
  input  logic              sp_host_rvalid,
  input  logic [3:0][127:0] sp_row_data
);

  typedef enum logic [2:0] {
    IDLE,
    CS_ACCESS,
    CS_DATA,
    SP_REQUEST,
    SP_READ
  } state_t;

  // Register word offsets (byte offset / 4)
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] START_PC = 6'h03;
  localparam logic [5:0] PC = 6'h04;
  localparam logic [5:0] IN_BASE = 6'h08;
  localparam logic [5:0] IN_LEN = 6'h09;
  localparam logic [5:0] IN_HIST = 6'h0A;
  localparam logic [5:0] IN_COUNT = 6'h0B;
  localparam logic [5:0] OUT_BASE = 6'h0C;
  localparam logic [5:0] OUT_LEN = 6'h0D;
  localparam logic [5:0] OUT_COUNT = 6'h0E;
  localparam logic [5:0] PERF_CLEAR = 6'h27;

  state_t           state;
  logic             in_cstore;
  logic             in_scratchpad;
  logic             in_registers;
  logic [5:0]       index;
  logic             agu_field;
  logic             perf_field;
  logic             sreg_field;
  logic             config_write;
  logic             register_write;
  logic             memory_error;
  logic [31:0]      register_data;
  logic [1:0]       quarter;
  logic             start_effective;
  logic             perf_clear;
  logic [6:0][31:0] perf_count;
  logic [6:0]       perf_event;

  // Request decode
  assign in_registers = (req_addr[16:12] == 5'h00);
  assign in_cstore = (req_addr[16:12] == 5'h01);
  assign in_scratchpad = req_addr[16];
  assign index = req_addr[7:2];
  assign quarter = req_addr[3:2];

  // Registers
  // Only the first 256 bytes of the 4 KB window hold registers.
  assign agu_field = (req_addr[11:8] == 4'h0) && (index[5:4] == 2'b01);
  assign perf_field = (req_addr[11:8] == 4'h0) && (index[5:3] == 3'b100);
  assign sreg_field = (req_addr[11:8] == 4'h0) && (index[5:4] == 2'b11);

  always_comb begin
    config_write = 1'b0;
    if (req_addr[11:8] == 4'h0) begin
      case (index)
        START_PC, IN_BASE, IN_LEN, IN_HIST, OUT_BASE, OUT_LEN: config_write = 1'b1;
        default: config_write = agu_field || sreg_field;
      endcase
    end
  end

  assign register_write = req_valid && in_registers && req_write && !(config_write && running);
  assign memory_error = running || !(in_cstore || in_scratchpad);

  // Read data
  always_comb begin
    register_data = 32'd0;
    if (req_addr[11:8] == 4'h0) begin
      case (index)
        ID: register_data = {8'h52, 8'h44, 8'h01, 8'(LANES)};
        STATUS: register_data = {27'd0, out_full, in_empty, drained, !running, running};
        START_PC: register_data = {24'd0, start_pc};
        PC: register_data = {24'd0, pc};
        IN_BASE: register_data = {22'd0, in_base};
        IN_LEN: register_data = {21'd0, in_len};
        IN_HIST: register_data = {21'd0, in_hist};
        IN_COUNT: register_data = {21'd0, in_count};
        OUT_BASE: register_data = {22'd0, out_base};
        OUT_LEN: register_data = {21'd0, out_len};
        OUT_COUNT: register_data = {21'd0, out_count};
        default: begin
          if (agu_field) begin
            case (index[1:0])
              2'd0: register_data = {22'd0, agu_base[index[3:2]]};
              2'd1: register_data = {22'd0, agu_stride[index[3:2]]};
              2'd2: register_data = {21'd0, agu_len[index[3:2]]};
              default: register_data = {22'd0, agu_offset[index[3:2]]};
            endcase
          end else if (perf_field) begin
            for (int n = 0; n < 7; n++) begin
              if (index[2:0] == 3'(n)) begin
                register_data = perf_count[n];
              end
            end
          end else if (sreg_field) begin
            register_data = {16'd0, sreg[index[3:0]]};
          end
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pc <= 8'd0;
      in_base <= 10'd0;
      in_len <= 11'd0;
      in_hist <= 11'd0;
      out_base <= 10'd0;
      out_len <= 11'd0;
      agu_base <= '0;
      agu_stride <= '0;
      agu_len <= '0;
    end else if (register_write) begin
      case (index)
        START_PC: start_pc <= req_wdata[7:0];
        IN_BASE: in_base <= req_wdata[9:0];
        IN_LEN: in_len <= req_wdata[10:0];
        IN_HIST: in_hist <= req_wdata[10:0];
        OUT_BASE: out_base <= req_wdata[9:0];
        OUT_LEN: out_len <= req_wdata[10:0];
        default: begin
          if (agu_field && index[1:0] == 2'd0) begin
            agu_base[index[3:2]] <= req_wdata[9:0];
          end
          if (agu_field && index[1:0] == 2'd1) begin
            agu_stride[index[3:2]] <= req_wdata[9:0];
          end
          if (agu_field && index[1:0] == 2'd2) begin
            agu_len[index[3:2]] <= req_wdata[10:0];
          end
        end
      endcase
    end
  end

  // Pulses toward the sequencer, rings, generators and scalar registers
  // Each goes out in the cycle after the write, together with the new
  // register values, so a ring restarts at its new base.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_start <= 1'b0;
      seq_resume <= 1'b0;
      seq_step <= 1'b0;
      seq_halt <= 1'b0;
      in_restart <= 1'b0;
      out_restart <= 1'b0;
      agu_host_set <= '0;
      sreg_host_we <= 1'b0;
    end else begin
      seq_start <= register_write && index == CTRL && req_wdata[0];
      seq_halt <= register_write && index == CTRL && req_wdata[1];
      seq_step <= register_write && index == CTRL && req_wdata[2];
      seq_resume <= register_write && index == CTRL && req_wdata[3];
      in_restart <= register_write && (index == IN_BASE || index == IN_LEN);
      out_restart <= register_write && (index == OUT_BASE || index == OUT_LEN);
      for (int n = 0; n < 4; n++) begin
        agu_host_set[n] <= register_write && agu_field && index[3:2] == 2'(n) && index[1:0] == 2'd3;
      end
      sreg_host_we <= register_write && sreg_field;
    end
  end

  always_ff @(posedge clk) begin
    if (register_write) begin
      agu_host_value <= req_wdata[9:0];
      sreg_host_index <= index[3:0];
      sreg_host_wdata <= req_wdata[15:0];
    end
  end

  // Performance counters
  // START clears them only where the sequencer takes it, that is while halted.
  assign start_effective = seq_start && !running;
  assign perf_clear = start_effective || (register_write && index == PERF_CLEAR);
  assign perf_event = {perf_stall_out, perf_stall_in, perf_split, perf_stall_vwr, perf_word, perf_simd, running};

  always_ff @(posedge clk) begin
    for (int n = 0; n < 7; n++) begin
      if (rst || perf_clear) begin
        perf_count[n] <= 32'd0;
      end else if (perf_event[n]) begin
        perf_count[n] <= perf_count[n] + 32'd1;
      end
    end
  end

  // Memory access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && in_registers) begin
            rsp_valid <= 1'b1;
            rsp_error <= req_write && config_write && running;
          end else if (req_valid && memory_error) begin
            rsp_valid <= 1'b1;
            rsp_error <= 1'b1;
          end else if (req_valid && in_cstore) begin
            state <= CS_ACCESS;
          end else if (req_valid) begin
            state <= SP_REQUEST;
          end
        end
        CS_ACCESS: begin
          state <= CS_DATA;
        end
        CS_DATA: begin
          state <= IDLE;
          rsp_valid <= 1'b1;
          rsp_error <= 1'b0;
        end
        SP_REQUEST: begin
          if (sp_host_grant && sp_host_we) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_error <= 1'b0;
          end else if (sp_host_grant) begin
            state <= SP_READ;
          end
        end
        SP_READ: begin
          if (sp_host_rvalid) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_error <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid && in_registers && !req_write) begin
      rsp_rdata <= register_data;
    end else if (state == CS_DATA) begin
      rsp_rdata <= cs_host_rdata[32*quarter +: 32];
    end else if (state == SP_READ && sp_host_rvalid) begin
      rsp_rdata <= sp_row_data[req_addr[5:4]][32*quarter +: 32];
    end else if (state == IDLE && req_valid) begin
      rsp_rdata <= 32'd0;
    end
  end

  // Memory ports
  // A memory write always carries the whole 128-bit staging word.
  assign cs_host_en = (state == CS_ACCESS);
  assign cs_host_we = req_write && req_wide;
  assign cs_host_addr = req_addr[11:4];
  assign cs_host_wdata = req_wdata;

  assign sp_host_req = (state == SP_REQUEST);
  assign sp_host_we = req_write && req_wide;
  assign sp_host_row = req_addr[15:6];
  assign sp_host_word = req_addr[5:4];
  assign sp_host_wdata = req_wdata;

endmodule
