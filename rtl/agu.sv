// Address generators and ring pointers.
// Each of the four generators gives row base + offset, and a step adds the
// stride to the offset modulo the generator's length (0 stands for 1,024).
// The input ring's pop pointer and the output ring's push pointer count rows
// from the ring base modulo the ring length and restart at the base.

module agu (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][9:0]  agu_base,
  input  logic [3:0][9:0]  agu_stride,
  input  logic [3:0][10:0] agu_len,
  input  logic [3:0]       host_set,
  input  logic [9:0]       host_value,
  input  logic [3:0]       seq_step,
  input  logic [3:0]       seq_set,
  input  logic [9:0]       seq_value,
  output logic [3:0][9:0]  agu_offset,
  output logic [3:0][9:0]  agu_row,
  input  logic [9:0]       in_base,
  input  logic [10:0]      in_len,
  input  logic             in_restart,
  input  logic             in_pop,
  output logic [9:0]       in_row,
  input  logic [9:0]       out_base,
  input  logic [10:0]      out_len,
  input  logic             out_restart,
  input  logic             out_push,
  output logic [9:0]       out_row
);

  logic [3:0][10:0] length;
  logic [3:0][10:0] sum;
  logic [3:0][11:0] wrapped;
  logic [3:0][9:0]  stepped;
  logic [9:0]       in_pointer;
  logic [9:0]       out_pointer;
  logic [10:0]      in_advanced;
  logic [10:0]      out_advanced;

  // Generators
  // The sum with the stride and the sum less the length are formed side by
  // side, and the sign of the second picks the result.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      length[n] = (agu_len[n] == 11'd0) ? 11'd1024 : agu_len[n];
      sum[n] = {1'b0, agu_offset[n]} + {1'b0, agu_stride[n]};
      wrapped[n] = {2'b00, agu_offset[n]} + {2'b00, agu_stride[n]} - {1'b0, length[n]};
      stepped[n] = wrapped[n][11] ? sum[n][9:0] : wrapped[n][9:0];
      agu_row[n] = agu_base[n] + agu_offset[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (rst) begin
        agu_offset[n] <= 10'd0;
      end else if (host_set[n]) begin
        agu_offset[n] <= host_value;
      end else if (seq_set[n]) begin
        agu_offset[n] <= seq_value;
      end else if (seq_step[n]) begin
        agu_offset[n] <= stepped[n];
      end
    end
  end

  // Ring pointers
  assign in_advanced = {1'b0, in_pointer} + 11'd1;
  assign out_advanced = {1'b0, out_pointer} + 11'd1;

  always_ff @(posedge clk) begin
    if (rst || in_restart) begin
      in_pointer <= 10'd0;
    end else if (in_pop) begin
      in_pointer <= (in_advanced == in_len) ? 10'd0 : in_advanced[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || out_restart) begin
      out_pointer <= 10'd0;
    end else if (out_push) begin
      out_pointer <= (out_advanced == out_len) ? 10'd0 : out_advanced[9:0];
    end
  end

  assign in_row = in_base + in_pointer;
  assign out_row = out_base + out_pointer;

endmodule
