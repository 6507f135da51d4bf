// Reset synchronizer, asynchronous active-low pin to synchronous active-high reset

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // No flop here has an asynchronous reset, so assertion also waits two
  // edges. The pin is inverted ahead of the first stage to keep rst a flop output.
  always_ff @(posedge clk) begin
    stage_1 <= ~rst_n_in;
    stage_2 <= stage_1;
  end

  assign rst = stage_2;

endmodule
