`timescale 1ns/1ps

// AXI4-Stream sink with comparison against out.hex
module axis_sink
  import rawang_tb_pkg::*;
#(
  parameter real DRIVE_DELAY_NS = 0.2,
  parameter int  MAX_BEATS = 65536
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready
);

  // Initialized in the declarations, as in axis_source
  logic [127:0] file_words[MAX_BEATS + 1];
  longint       arrival[MAX_BEATS];
  int           count = 0;
  int           received = 0;
  longint       gap_every = 0;
  bit           enabled = 0;
  bit           force_ready = 0;
  longint       gate = -1;
  longint       cycle = 0;

  bit           waiting = 0;
  logic [127:0] waiting_data;
  bit           released = 0;
  int           edges_since_fall = 0;

  initial tready = 0;

  task automatic load(string path, int ready_gap);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      bench_fail($sformatf("cannot open %s", path));
    $fclose(file);
    $readmemh(path, file_words);
    count = int'(file_words[0][31:0]);
    if (count > MAX_BEATS)
      bench_fail($sformatf("%s: %0d beats, the testbench holds %0d", path, count, MAX_BEATS));
    gap_every = longint'(ready_gap);
  endtask

  task automatic restart();
    received = 0;
    gate = -1;
  endtask

  // Ready stays low once this many beats have arrived, and a negative count lifts the gate
  task automatic set_gate(longint beats);
    @(negedge core_clk);
    gate = beats;
    if (gate >= 0 && received >= gate && !force_ready)
      tready = 0;
  endtask

  // Ready high at once and until released, to offer a transfer in every cycle
  task automatic hold_ready(bit hold);
    force_ready = hold;
    if (hold)
      tready = 1;
  endtask

  function automatic string lanes(logic [127:0] beat);
    string text = "";
    for (int lane = 7; lane >= 0; lane--)
      text = {text, $sformatf(" %04h", beat[16 * lane +: 16])};
    return text;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;

      // A waiting beat holds until taken or until the second edge after core_rst_n falls drops it.
      // Nothing is held before the first release, since the outputs start undefined.
      if (core_rst_n) begin
        released = 1;
        edges_since_fall = 0;
      end
      else begin
        edges_since_fall++;
      end
      if (waiting && !(tvalid && tdata === waiting_data))
        bench_fail($sformatf("m_axis: beat not taken was changed or withdrawn, expected valid with%s, seen valid %0d with%s",
                             lanes(waiting_data), tvalid, lanes(tdata)));
      waiting = tvalid && !tready && released && (core_rst_n || edges_since_fall < 2);
      waiting_data = tdata;

      if (tvalid && tready) begin
        if (received >= count)
          bench_fail($sformatf("m_axis: extra beat %0d beyond the %0d expected, seen%s", received, count, lanes(tdata)));
        if (tdata !== file_words[received + 1])
          bench_fail($sformatf("m_axis beat %0d: expected%s, seen%s (lanes 7 to 0)",
                               received, lanes(file_words[received + 1]), lanes(tdata)));
        arrival[received] = cycle;
        received++;
      end

      #(DRIVE_DELAY_NS);
      tready = force_ready || (enabled && (gate < 0 || received < gate)
                               && !(gap_every > 0 && cycle % gap_every == gap_every - 1));
    end
  end

endmodule
