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

  // Initialized in the declarations, which run before any initial block, so that a load()
  // from the testbench at time 0 is never undone
  logic [127:0] file_words[MAX_BEATS + 1];
  int           count = 0;
  int           index = 0;
  int           accepted = 0;
  longint       gap_every = 0;
  bit           enabled = 0;
  longint       gate = -1;
  longint       cycle = 0;
  int           extra = 0;

  initial begin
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
    extra = 0;
    gate = -1;
    tvalid = 0;
  endtask

  // No new beat is offered once this many have been accepted, and a negative count lifts the gate
  task automatic set_gate(longint beats);
    @(negedge core_clk);
    gate = beats;
  endtask

  // Offer this many beats beyond the end of in.hex, starting on the next rising edge
  task automatic add_beats(int beats);
    @(negedge core_clk);
    extra += beats;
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
      if (enabled && index < count + extra && (gate < 0 || index < gate) && !(gap_every > 0 && cycle % gap_every == gap_every - 1)) begin
        tvalid = 1;
        tdata = index < count ? file_words[index + 1] : {4{32'(index)}};
      end
      else begin
        tvalid = 0;
      end
    end
  end

endmodule
