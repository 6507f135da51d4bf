// Input stream: AXI4-Stream beats into rows of the input ring.
// A two-entry skid buffer at the port feeds one beat register, which hands beat
// 4k+j to the staging word of slice j. Once the four staging words hold a row
// and the ring has room, the row is offered to the bank arbiter as one write.
// The ring count of full rows rises on that write and falls on a pop.

module stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic [9:0]   in_base,
  input  logic [10:0]  in_len,
  input  logic [10:0]  in_hist,
  input  logic         in_restart,
  input  logic         in_pop,
  output logic [10:0]  in_count,
  output logic         in_empty,

  output logic [3:0]   beat,
  output logic [127:0] beat_data,
  output logic         write_req,
  output logic [9:0]   write_row,
  input  logic         write_grant
);

  logic         ready;
  logic         accept;
  logic         main_valid;
  logic         spare_valid;
  logic         main_load;
  logic         spare_load;

  logic         beat_valid;
  logic [1:0]   word;
  logic         take;
  logic         strobe;
  logic         row_full;
  logic         row_full_next;

  logic [10:0]  count;
  logic [10:0]  count_plus;
  logic [10:0]  count_minus;
  logic [10:0]  limit;
  logic         room_next;
  logic         count_up;
  logic         count_down;

  logic [9:0]   pointer;
  logic         pointer_last;
  logic [9:0]   row_same;
  logic [9:0]   row_step;

  // Port
  // The synchronized reset closes the port in the cycle before the registers
  // clear, so tready changes only on a clock edge and no beat is taken by
  // logic in reset. A beat taken in the two cycles before that is dropped.
  assign s_axis_tready = ready & ~rst;
  assign accept = s_axis_tvalid & ready;

  assign main_load = (~main_valid | take) & (spare_valid | accept);
  assign spare_load = accept & main_valid & ~take;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (~main_valid | take) begin
        main_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        ready <= 1'b0;
      end
    end
  end

  // Beat to the slices
  // Slice 0 can take the first beat of the next row in the cycle its staging
  // word is written to the ring, because the macro samples the old word on the
  // same edge. Without that a row would take five cycles. Later beats of a row
  // never wait, since slices 1 to 3 are always free by then.
  assign strobe = beat_valid & ((word != 2'd0) | ~row_full | write_grant);
  assign take = main_valid & (~beat_valid | strobe);

  always_comb begin
    beat = '0;
    beat[word] = strobe;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (take) begin
      beat_valid <= 1'b1;
    end else if (strobe) begin
      beat_valid <= 1'b0;
    end
  end

  // A ring restart keeps the staged beats, so beats that arrive before the
  // ring is configured wait for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else if (strobe) begin
      word <= word + 2'd1;
    end
  end

  // Data registers
  for (genvar g = 0; g < 4; g++) begin : g_data
    logic main_clk;
    logic spare_clk;
    logic beat_clk;
    logic [31:0] main_bits;
    logic [31:0] spare_bits;
    logic [31:0] beat_bits;

    clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load | rst),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load | rst),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (take | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge main_clk) begin
      main_bits <= spare_valid ? spare_bits : s_axis_tdata[32*g +: 32];
    end

    always_ff @(posedge spare_clk) begin
      spare_bits <= s_axis_tdata[32*g +: 32];
    end

    always_ff @(posedge beat_clk) begin
      beat_bits <= main_bits;
    end

    assign beat_data[32*g +: 32] = beat_bits;
  end

  // Row write request
  assign row_full_next = (row_full & ~write_grant) | beat[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_full <= 1'b0;
      write_req <= 1'b0;
    end else begin
      row_full <= row_full_next;
      write_req <= row_full_next & room_next & ~in_restart;
    end
  end

  // Ring count and room
  // Room is IN_COUNT + IN_HIST < IN_LEN, kept as a compare of the count against
  // a registered limit for each of the three next counts.
  always_ff @(posedge clk) begin
    if (in_len > in_hist) begin
      limit <= in_len - in_hist;
    end else begin
      limit <= '0;
    end
  end

  assign count_up = write_grant;
  assign count_down = in_pop;
  assign count_plus = count + 11'd1;
  assign count_minus = count - 11'd1;

  always_comb begin
    if (count_up && !count_down) begin
      room_next = count_plus < limit;
    end else if (count_down && !count_up) begin
      room_next = count_minus < limit;
    end else begin
      room_next = count < limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || in_restart) begin
      count <= '0;
      in_empty <= 1'b1;
    end else begin
      if (count_up && !count_down) begin
        count <= count_plus;
        in_empty <= 1'b0;
      end else if (count_down && !count_up) begin
        count <= count_minus;
        in_empty <= count == 11'd1;
      end
    end
  end

  assign in_count = count;

  // Write pointer
  assign pointer_last = {1'b0, pointer} + 11'd1 == in_len;
  assign row_same = in_base + pointer;
  assign row_step = in_base + pointer + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || in_restart) begin
      pointer <= '0;
      write_row <= in_base;
    end else if (write_grant) begin
      if (pointer_last) begin
        pointer <= '0;
        write_row <= in_base;
      end else begin
        pointer <= pointer + 10'd1;
        write_row <= row_step;
      end
    end else begin
      write_row <= row_same;
    end
  end

endmodule
