// VWR interlocks.
// Each VWR has a shift register of the row loads and write-backs that will
// still write it. A step is held if it reads a VWR with a write still to come,
// or loads one that an earlier write-back reaches three or more cycles later.
// Both conditions are registered per VWR, so the stall is a few gates deep.

module hazard (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] read,
  input  logic       load,
  input  logic [1:0] load_vwr,
  input  logic       wb,
  input  logic [1:0] wb_vwr,
  input  logic       issue,
  output logic       stall
);

  // Bit k of a pending vector marks a write k cycles from now.
  logic [3:0][2:1] load_pending;
  logic [3:0][5:1] wb_pending;
  logic [3:0][2:1] load_next;
  logic [3:0][5:1] wb_next;
  logic [3:0]      read_block;
  logic [3:0]      load_block;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      load_next[v] = {issue && load && load_vwr == 2'(v), load_pending[v][2]};
      wb_next[v] = {issue && wb && wb_vwr == 2'(v), wb_pending[v][5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= '0;
      wb_pending <= '0;
      read_block <= '0;
      load_block <= '0;
    end else begin
      load_pending <= load_next;
      wb_pending <= wb_next;
      for (int v = 0; v < 4; v++) begin
        read_block[v] <= |load_next[v] || |wb_next[v];
        load_block[v] <= |wb_next[v][5:3];
      end
    end
  end

  assign stall = |(read & read_block) || (load && load_block[load_vwr]);

endmodule
