// Two short chains. The clock gate of chain 0 has its test enable tied low, so chain 0
// shifts only through its ungated first flop.
module scan_bad (core_clk, hclk, scan_en, enable, scan_in, scan_out);
 input core_clk;
 input hclk;
 input scan_en;
 input enable;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire in_0;
 wire q_0;
 wire q_1;
 wire q_1_n;
 wire q_2;
 wire p_0;
 wire p_1;

 BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]), .Y(in_0));
 ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(in_0), .QN(q_0));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(q_0), .QN(q_1));
 INVx1_ASAP7_75t_L inverter (.A(q_1), .Y(q_1_n));
 SDFHx1_ASAP7_75t_SL flop_2 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(q_1_n), .QN(q_2));
 SDFHx1_ASAP7_75t_L host_0 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(p_0));
 SDFHx1_ASAP7_75t_L host_1 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(p_0), .QN(p_1));
 assign scan_out[0] = q_2;
 assign scan_out[1] = p_1;
endmodule
