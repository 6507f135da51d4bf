// Unit testbench for clock_gate

`timescale 1ns / 1ps

module clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic [7:0] count = 8'd0;
  logic [7:0] sampled = 8'd0;
  logic       enable_at_edge;
  int         expected_edges = 0;
  int         gated_edges = 0;
  int         errors = 0;
  realtime    clock_rise = 0.0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  // A register on clk feeding one on gated_clk, as in a gated VWR section.
  // The gated register must take the value from before the edge.
  always @(posedge clk) begin
    count <= count + 8'd1;
  end

  always @(posedge gated_clk) begin
    sampled <= count;
  end

  always @(posedge clk) begin
    clock_rise = $realtime;
    enable_at_edge = enable | test_enable;
    if (enable | test_enable) begin
      expected_edges = expected_edges + 1;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
    if ($realtime != clock_rise) begin
      errors = errors + 1;
      $display("BENCH FAIL gated_clk rose away from a clk edge at %0t", $realtime);
    end
  end

  always @(negedge clk) begin
    if (enable_at_edge === 1'b1 && sampled !== count - 8'd1) begin
      errors = errors + 1;
      $display("BENCH FAIL gated register took %0d, expected %0d", sampled, count - 8'd1);
    end
  end

  initial begin
    repeat (2) @(posedge clk);

    // Enable changed while clk is low and just after the rising edge, as a
    // register output would
    for (int i = 0; i < 40; i++) begin
      #((i % 4) + 0.5);
      enable = (i % 3) != 0;
      @(posedge clk);
      #0.1;
      if (i % 5 == 0) begin
        enable = ~enable;
      end
      @(negedge clk);
    end

    // Test enable alone opens the gate
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    test_enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    if (gated_edges != expected_edges) begin
      errors = errors + 1;
      $display("BENCH FAIL %0d gated edges, expected %0d", gated_edges, expected_edges);
    end
    $display("gated edges %0d of %0d clk edges", gated_edges, count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
