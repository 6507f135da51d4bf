// Unit testbench of the output stream's read request and read row

module stream_out_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Stimulus, driven on the falling edge
  logic             m_axis_tready = 1'b0;
  logic [9:0]       out_base = '0;
  logic [10:0]      out_len = 11'd4;
  logic             out_restart = 1'b0;
  logic             out_push = 1'b0;
  logic             read_grant = 1'b0;
  logic             staged = 1'b0;
  logic [3:0][127:0] stage_data = '0;

  logic [127:0]     m_axis_tdata;
  logic             m_axis_tvalid;
  logic [10:0]      out_count;
  logic             out_full;
  logic             read_req;
  logic [9:0]       read_row;

  stream_out u_stream_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_base      (out_base),
    .out_len       (out_len),
    .out_restart   (out_restart),
    .out_push      (out_push),
    .out_count     (out_count),
    .out_full      (out_full),
    .read_req      (read_req),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .staged        (staged),
    .stage_data    (stage_data)
  );

  // Reference of release 1.2's read request and read row
  function automatic logic request_model();
    logic       send;
    logic [2:0] held;
    logic [2:0] held_next;

    send = u_stream_out.main_valid & m_axis_tready;
    held = {1'b0, u_stream_out.queue_count} + {2'b0, u_stream_out.main_valid} + {2'b0, u_stream_out.spare_valid};
    held_next = held + {2'b0, u_stream_out.move} - {2'b0, send};
    if (rst || out_restart) begin
      return 1'b0;
    end
    return u_stream_out.avail_next & ~u_stream_out.inflight_next & (u_stream_out.pending_next <= 3'd3)
         & ({1'b0, u_stream_out.pending_next} + {1'b0, held_next} <= 4'd5);
  endfunction

  // The same request with the port's ready given and the reset term left out
  function automatic logic request_half(logic tready);
    logic       send;
    logic [2:0] held;
    logic [2:0] held_next;

    send = u_stream_out.main_valid & tready;
    held = {1'b0, u_stream_out.queue_count} + {2'b0, u_stream_out.main_valid} + {2'b0, u_stream_out.spare_valid};
    held_next = held + {2'b0, u_stream_out.move} - {2'b0, send};
    return u_stream_out.avail_next & ~u_stream_out.inflight_next & (u_stream_out.pending_next <= 3'd3)
         & ({1'b0, u_stream_out.pending_next} + {1'b0, held_next} <= 4'd5);
  endfunction

  function automatic logic [9:0] row_model();
    logic [9:0] pointer;

    pointer = u_stream_out.pointer;
    if (rst || out_restart) begin
      return out_base;
    end
    if (!read_grant) begin
      return out_base + pointer;
    end
    if ({1'b0, pointer} + 11'd1 == out_len) begin
      return out_base;
    end
    return out_base + pointer + 10'd1;
  endfunction

  // Random drive
  // Grants follow requests most of the time so that the ring and the queue
  // fill and drain, and a few come unasked to reach the other states.
  int unsigned tready_percent;

  always @(negedge clk) begin
    if ($urandom_range(999) == 0) begin
      tready_percent = $urandom_range(100);
    end
    m_axis_tready <= $urandom_range(99) < tready_percent;
    out_push <= $urandom_range(3) == 0;
    read_grant <= (read_req && $urandom_range(3) != 0) || $urandom_range(63) == 0;
    staged <= u_stream_out.inflight ? $urandom_range(2) == 0 : $urandom_range(127) == 0;
    out_restart <= $urandom_range(499) == 0;
    if ($urandom_range(499) == 0) begin
      out_base <= 10'($urandom);
      out_len <= ($urandom_range(3) == 0) ? 11'($urandom) : 11'($urandom_range(12));
    end
    for (int w = 0; w < 4; w++) begin
      stage_data[w] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Check
  int errors = 0;
  int requests = 0;
  int tready_splits = 0;
  int restarts_masking = 0;
  logic expected_request;
  logic [9:0] expected_row;

  initial begin
    tready_percent = 50;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      expected_request = request_model();
      expected_row = row_model();
      if (u_stream_out.main_valid && !out_restart) begin
        tready_splits++;
      end
      // A ring restart while a request would be made for either value of tready
      if (!rst && out_restart && (request_half(1'b0) || request_half(1'b1))) begin
        restarts_masking++;
      end
      @(posedge clk);
      #1;
      if (read_req !== expected_request) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: read_req %b, expected %b (tready %b)", cycle, read_req, expected_request, m_axis_tready);
        end
      end
      if (read_row !== expected_row) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: read_row %0d, expected %0d", cycle, read_row, expected_row);
        end
      end
      requests += int'(read_req);
      @(negedge clk);
    end

    $display("stream_out: %0d cycles, %0d with a request, %0d with tready deciding, %0d restarts over a request, %0d errors",
             CYCLES, requests, tready_splits, restarts_masking, errors);
    if (restarts_masking == 0) begin
      $fatal(1, "stream_out_tb: no ring restart met a request");
    end
    if (errors != 0) begin
      $fatal(1, "stream_out_tb failed");
    end
    $finish;
  end

endmodule
