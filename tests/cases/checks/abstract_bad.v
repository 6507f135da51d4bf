// Ports of the small block of abstract_bad.lef
module abstract_bad (clk, data_in, scan_out);
 input clk;
 input [1:0] data_in;
 output [1:0] scan_out;
endmodule
