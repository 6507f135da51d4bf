// Level synchronizer, STAGES flops deep

module bit_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic            stage_1;
  logic [STAGES:2] later_stages;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_1 <= 1'b0;
      later_stages <= '0;
    end else begin
      stage_1 <= d;
      later_stages[2] <= stage_1;
      for (int i = 3; i <= STAGES; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign q = later_stages[STAGES];

endmodule
