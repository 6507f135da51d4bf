// Scalar registers, 16 x 16 bits, sequencer write port ahead of the host's

module scalar_rf (
  input  logic              clk,
  input  logic              rst,
  input  logic              seq_we,
  input  logic [3:0]        seq_index,
  input  logic [15:0]       seq_wdata,
  input  logic              host_we,
  input  logic [3:0]        host_index,
  input  logic [15:0]       host_wdata,
  output logic [15:0][15:0] sreg
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sreg <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (seq_we && seq_index == 4'(i)) begin
          sreg[i] <= seq_wdata;
        end else if (host_we && host_index == 4'(i)) begin
          sreg[i] <= host_wdata;
        end
      end
    end
  end

endmodule
