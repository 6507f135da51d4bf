// One 128-bit word slice of the scratchpad and the VWRs.
// The slice holds word SLICE of every row: one macro in each of the four banks,
// one write-data bus and one read path into the row register, so the row bus
// never leaves the slice. The four VWR word sections are loaded from the row
// register or written lane by lane from the datapath result, and the stream
// staging words sit beside them.

module row_slice #(
  parameter int SLICE = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [3:0]      bank_ce,
  input  logic [3:0]      bank_we,
  input  logic [3:0][7:0] bank_addr,
  input  logic [1:0]      wdata_sel,
  input  logic [1:0]      store_vwr,
  input  logic [127:0]    host_wdata,
  input  logic [1:0]      read_bank,
  input  logic            row_capture,

  input  logic            vwr_load,
  input  logic [1:0]      vwr_load_sel,
  input  logic            sout_load,

  input  logic [1:0]      a_vwr,
  input  logic [1:0]      b_vwr,
  output logic [127:0]    a_data,
  output logic [127:0]    b_data,

  input  logic            res_write,
  input  logic [1:0]      res_vwr,
  input  logic [7:0]      res_mask,
  input  logic [127:0]    res_data,

  input  logic            sin_beat,
  input  logic [127:0]    sin_data,
  output logic [127:0]    sout_data,
  output logic [127:0]    row_data
);

  logic [3:0][127:0] vwr;
  logic [127:0]      in_stage;
  logic [127:0]      out_stage;
  logic [127:0]      row;
  logic [127:0]      write_data;
  logic [3:0][127:0] bank_rdata;
  logic [127:0]      read_data;

  // Write-data bus
  always_comb begin
    case (wdata_sel)
      2'd0:    write_data = vwr[store_vwr];
      2'd1:    write_data = in_stage;
      default: write_data = host_wdata;
    endcase
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    spad_ram u_spad_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // Read path
  assign read_data = bank_rdata[read_bank];

  for (genvar g = 0; g < 4; g++) begin : g_row
    logic gated_clk;
    logic [31:0] bits;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_capture | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= read_data[32*g +: 32];
    end

    assign row[32*g +: 32] = bits;
  end

  assign row_data = row;

  // VWR word sections
  // A 32-bit group holds two lanes and is enabled when either lane is masked in.
  // The datapath writes whole words, or half words with four lanes, so its masks
  // always cover both lanes of a group.
  for (genvar v = 0; v < 4; v++) begin : g_vwr
    logic load_hit;
    logic res_hit;

    assign load_hit = vwr_load && vwr_load_sel == v;
    assign res_hit = res_write && res_vwr == v;

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic gated_clk;
      logic [31:0] bits;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load_hit | (res_hit & (res_mask[2*g] | res_mask[2*g+1])) | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= load_hit ? row[32*g +: 32] : res_data[32*g +: 32];
      end

      assign vwr[v][32*g +: 32] = bits;
    end
  end

  // Operand reads
  assign a_data = vwr[a_vwr];
  assign b_data = vwr[b_vwr];

  // Stream staging words
  for (genvar g = 0; g < 4; g++) begin : g_stage
    logic in_clk;
    logic out_clk;
    logic [31:0] in_bits;
    logic [31:0] out_bits;

    clock_gate u_in_gate (
      .clk         (clk),
      .enable      (sin_beat | rst),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (sout_load | rst),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge in_clk) begin
      in_bits <= sin_data[32*g +: 32];
    end

    always_ff @(posedge out_clk) begin
      out_bits <= row[32*g +: 32];
    end

    assign in_stage[32*g +: 32] = in_bits;
    assign out_stage[32*g +: 32] = out_bits;
  end

  assign sout_data = out_stage;

endmodule
