`timescale 1ns/1ps

// AXI4-Stream source fed from in.hex
module axis_source
  import rawang_tb_pkg::*;
#(
  parameter real DRIVE_DELAY_NS = 0.2,
  parameter int  MAX_BEATS = 65536
) (
  input  logic         core_clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready
);

  logic [127:0] file_words[MAX_BEATS + 1];
  int           count;
  int           index;
  int           accepted;
  longint       gap_every;
  bit           enabled;
  longint       gate;
  longint       cycle;

  initial begin
    count = 0;
    index = 0;
    accepted = 0;
    gap_every = 0;
    enabled = 0;
    gate = -1;
    cycle = 0;
    tvalid = 0;
    tdata = 0;
  end

  task automatic load(string path, int valid_gap);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      bench_fail($sformatf("cannot open %s", path));
    $fclose(file);
    $readmemh(path, file_words);
    count = int'(file_words[0][31:0]);
    if (count > MAX_BEATS)
      bench_fail($sformatf("%s: %0d beats, the testbench holds %0d", path, count, MAX_BEATS));
    gap_every = longint'(valid_gap);
  endtask

  // Start again from the first beat; used only while the core is in reset
  task automatic restart();
    index = 0;
    gate = -1;
    tvalid = 0;
  endtask

  // No new beat is offered once this many have been accepted, and a negative count lifts the gate
  task automatic set_gate(longint beats);
    @(negedge core_clk);
    gate = beats;
  endtask

  // Valid is dropped one cycle in every gap_every, but never while a beat waits for ready
  initial begin
    forever begin
      @(posedge core_clk);
      if (tvalid && tready) begin
        index++;
        accepted++;
      end
      cycle++;

      #(DRIVE_DELAY_NS);
      if (tvalid && !tready)
        continue;
      if (enabled && index < count && (gate < 0 || index < gate) && !(gap_every > 0 && cycle % gap_every == gap_every - 1)) begin
        tvalid = 1;
        tdata = file_words[index + 1];
      end
      else begin
        tvalid = 0;
      end
    end
  end

endmodule
