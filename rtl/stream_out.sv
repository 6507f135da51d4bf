// Output stream: rows of the output ring out as AXI4-Stream beats.
// Pushed rows are read in order through the bank arbiter into the four slice
// staging words, then moved word by word through a three-entry beat queue and
// a two-entry skid buffer to the port. The next row is requested while the
// current one is still leaving, as soon as the queue and skid buffer are sure
// to hold the rest of it when the staging words are overwritten.

module stream_out (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  output logic [127:0]    m_axis_tdata,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,

  input  logic [9:0]      out_base,
  input  logic [10:0]     out_len,
  input  logic            out_restart,
  input  logic            out_push,
  output logic [10:0]     out_count,
  output logic            out_full,

  output logic            read_req,
  output logic [9:0]      read_row,
  input  logic            read_grant,
  input  logic            staged,
  input  logic [3:0][127:0] stage_data
);

  localparam int QUEUE = 3;

  logic [10:0]  count;
  logic [10:0]  count_plus;
  logic [10:0]  count_minus;
  logic [10:0]  avail;
  logic         avail_next;
  logic         push_1;

  logic [9:0]   pointer;
  logic         pointer_last;
  logic [9:0]   row_same;
  logic [9:0]   row_step;

  logic         inflight;
  logic         inflight_next;
  logic [2:0]   pending;
  logic [2:0]   pending_next;
  logic [1:0]   word;
  logic         move;

  logic [1:0]   queue_count;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [127:0] queue_head;
  logic [QUEUE-1:0][127:0] queue_data;

  logic         main_valid;
  logic         spare_valid;
  logic         ready;
  logic         accept;
  logic         send;
  logic         main_load;
  logic         spare_load;

  logic [2:0]   held;
  logic [2:0]   held_next;

  // Pushed rows
  assign count_plus = count + 11'd1;
  assign count_minus = count - 11'd1;

  always_ff @(posedge clk) begin
    if (rst || out_restart) begin
      count <= '0;
      out_full <= out_len == 11'd0;
    end else begin
      if (out_push && !read_grant) begin
        count <= count_plus;
        out_full <= count_plus == out_len;
      end else if (read_grant && !out_push) begin
        count <= count_minus;
        out_full <= count_minus == out_len;
      end else begin
        out_full <= count == out_len;
      end
    end
  end

  assign out_count = count;

  // A row pushed in cycle t is written at the end of t+1, so it counts as
  // readable one cycle after the push.
  assign avail_next = push_1 | (avail > 11'd1) | (avail == 11'd1 && !read_grant);

  always_ff @(posedge clk) begin
    if (rst || out_restart) begin
      push_1 <= 1'b0;
      avail <= '0;
    end else begin
      push_1 <= out_push;
      if (push_1 && !read_grant) begin
        avail <= avail + 11'd1;
      end else if (read_grant && !push_1) begin
        avail <= avail - 11'd1;
      end
    end
  end

  // Read pointer
  assign pointer_last = {1'b0, pointer} + 11'd1 == out_len;
  assign row_same = out_base + pointer;
  assign row_step = out_base + pointer + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || out_restart) begin
      pointer <= '0;
      read_row <= out_base;
    end else if (read_grant) begin
      if (pointer_last) begin
        pointer <= '0;
        read_row <= out_base;
      end else begin
        pointer <= pointer + 10'd1;
        read_row <= row_step;
      end
    end else begin
      read_row <= row_same;
    end
  end

  // Staging words
  // The slices capture the row two cycles after the grant. A granted row stays
  // in flight until then, and its four words are pending from the capture on.
  assign move = pending != 3'd0 && (queue_count != 2'(QUEUE) || accept);
  assign inflight_next = (inflight & ~staged) | read_grant;

  always_comb begin
    if (staged) begin
      pending_next = 3'd4;
    end else if (move) begin
      pending_next = pending - 3'd1;
    end else begin
      pending_next = pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 1'b0;
      pending <= '0;
      word <= '0;
    end else begin
      inflight <= inflight_next;
      pending <= pending_next;
      if (staged) begin
        word <= '0;
      end else if (move) begin
        word <= word + 2'd1;
      end
    end
  end

  // Read request
  // A request made now is granted next cycle at the earliest, and the staging
  // words are overwritten at the end of the cycle after that. By then the words
  // still pending must have moved, one a cycle, into room that the queue and
  // the skid buffer have even if m_axis_tready stays low.
  assign held = {1'b0, queue_count} + {2'b0, main_valid} + {2'b0, spare_valid};
  assign held_next = held + {2'b0, move} - {2'b0, send};

  always_ff @(posedge clk) begin
    if (rst || out_restart) begin
      read_req <= 1'b0;
    end else begin
      read_req <= avail_next & ~inflight_next & (pending_next <= 3'd3)
                & ({1'b0, pending_next} + {1'b0, held_next} <= 4'(QUEUE + 2));
    end
  end

  // Beat queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (move && !accept) begin
        queue_count <= queue_count + 2'd1;
      end else if (accept && !move) begin
        queue_count <= queue_count - 2'd1;
      end
      if (move) begin
        queue_write <= queue_write == 2'(QUEUE - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (accept) begin
        queue_read <= queue_read == 2'(QUEUE - 1) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic gated_clk;
      logic [31:0] bits;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((move && queue_write == e) | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= stage_data[word][32*g +: 32];
      end

      assign queue_data[e][32*g +: 32] = bits;
    end
  end

  always_comb begin
    case (queue_read)
      2'd1:    queue_head = queue_data[1];
      2'd2:    queue_head = queue_data[2];
      default: queue_head = queue_data[0];
    endcase
  end

  // Skid buffer and port
  // The synchronized reset drops the valid in the cycle before it clears the
  // registers, so the channel decoder sees tvalid change only on a clock edge.
  assign m_axis_tvalid = main_valid & ~rst;
  assign send = main_valid & m_axis_tready;
  assign accept = queue_count != 2'd0 && ready;

  assign main_load = (~main_valid | send) & (spare_valid | accept);
  assign spare_load = accept & main_valid & ~send;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (~main_valid | send) begin
        main_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        ready <= 1'b0;
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_port
    logic main_clk;
    logic spare_clk;
    logic [31:0] main_bits;
    logic [31:0] spare_bits;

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

    always_ff @(posedge main_clk) begin
      main_bits <= spare_valid ? spare_bits : queue_head[32*g +: 32];
    end

    always_ff @(posedge spare_clk) begin
      spare_bits <= queue_head[32*g +: 32];
    end

    assign m_axis_tdata[32*g +: 32] = main_bits;
  end

endmodule
