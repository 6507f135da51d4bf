// Unit testbench for ahb_slave and host_bridge

`timescale 1ns / 1ps

module host_tb;

  // core_clk runs at 911 MHz rather than 900, so that its phase against
  // hclk sweeps through a full period every 27 hclk cycles. Other runs set
  // core_half_ps and hclk_half_ps for other ratios. A slower core uncovers
  // handshake steps that a fast core hides in zero-delay simulation.
  int  hclk_half_ps = 1667;
  int  core_half_ps = 549;

  // Transfer kinds for the master queue
  localparam int KIND_NONSEQ = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BUSY = 2;
  localparam int KIND_UNSELECTED = 3;

  // Results
  localparam int RESULT_PENDING = 0;
  localparam int RESULT_OKAY = 1;
  localparam int RESULT_ERROR = 2;
  localparam int RESULT_RESET = 3;

  localparam int QUEUE_SIZE = 16384;

  // Response bound at a core reset, in hclk edges after core_rst_n falls
  localparam int RESET_ERROR_LAST_ADDRESS = 5;
  localparam int RESET_ERROR_END = 7;

  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_rst;

  logic         hsel;
  logic [16:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         host_start;
  logic         host_write;
  logic         host_wide;
  logic [16:0]  host_addr;
  logic [127:0] host_wdata;
  logic         host_busy;
  logic         host_done;
  logic         host_error;
  logic [31:0]  host_rdata;
  logic         core_down;

  logic         req_valid;
  logic         req_write;
  logic         req_wide;
  logic [16:0]  req_addr;
  logic [127:0] req_wdata;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;

  // Clocks
  // Each clock reads its plusarg before its first edge, so that every edge
  // is a whole number of its half periods from time 0.
  initial begin
    if ($value$plusargs("hclk_half_ps=%d", hclk_half_ps)) begin
      $display("hclk half period %0d ps", hclk_half_ps);
    end
    forever #(real'(hclk_half_ps) / 1000.0) hclk = ~hclk;
  end

  initial begin
    if ($value$plusargs("core_half_ps=%d", core_half_ps)) begin
      $display("core_clk half period %0d ps", core_half_ps);
    end
    forever #(real'(core_half_ps) / 1000.0) core_clk = ~core_clk;
  end

  // Devices under test
  ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .host_start (host_start),
    .host_write (host_write),
    .host_wide  (host_wide),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_busy  (host_busy),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata),
    .core_down  (core_down)
  );

  host_bridge u_host_bridge (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .host_start (host_start),
    .host_write (host_write),
    .host_wide  (host_wide),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_busy  (host_busy),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata),
    .core_down  (core_down),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_rst   (core_rst),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_wide   (req_wide),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata)
  );

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // Core-side model
  // Registers and both memories as plain arrays. An access takes effect
  // core_busy cycles after req_valid, as when the streams hold the banks, and
  // reads the held req_* lines at that time, as the core does while it waits
  // for a bank. Its response follows after core_latency more cycles. Address
  // 0x0FF0 and the word at busy_address answer with an error and no effect.
  // A write answers with a tag of its address and data, which the slave drops
  // but the bridge monitor below checks, so that a response given to the wrong
  // access is seen even when that access is a write. Both logs carry the time
  // of the core_clk edge, so that the reset checks can place every effect and
  // every response against a core reset.
  logic [31:0]  csr_store [0:1023];
  logic [127:0] cstore_store [0:255];
  logic [127:0] spad_store [0:4095];
  int           core_latency = 2;
  int           core_busy = 0;
  int           core_countdown = -1;
  int           busy_countdown = -1;
  logic [16:0]  busy_address = 17'h1FFFF;
  logic         pending_error;
  logic [31:0]  pending_rdata;
  logic [16:0]  pending_addr = '0;
  logic         pending_write = 1'b0;
  int           core_accesses = 0;
  int           core_writes_at [int];
  logic         model_fault = 1'b0;

  // Writes that took effect, and responses given, in order
  logic [16:0]  write_log_addr [$];
  logic [127:0] write_log_data [$];
  realtime      write_log_time [$];
  logic [16:0]  response_log_addr [$];
  logic         response_log_write [$];
  realtime      response_log_time [$];

  function automatic logic [127:0] memory_word(input logic [16:0] address);
    if (address[16]) begin
      return spad_store[address[15:4]];
    end
    return cstore_store[address[11:4]];
  endfunction

  function automatic logic [31:0] write_tag(input logic [16:0] address, input logic [127:0] data);
    return data[31:0] ^ data[127:96] ^ {address, 15'h5A5A};
  endfunction

  function automatic logic [31:0] quarter_of(input logic [127:0] word, input logic [1:0] quarter);
    return word[32 * quarter +: 32];
  endfunction

  always @(posedge core_clk) begin
    logic take;
    logic refused;
    rsp_valid <= 1'b0;
    if (core_rst) begin
      core_countdown <= -1;
      busy_countdown <= -1;
    end else begin
      take = 1'b0;
      if (req_valid) begin
        if (core_countdown >= 0 || busy_countdown >= 0) begin
          model_fault <= 1'b1;
        end
        if (req_wide && (!req_write || req_addr[16:12] == 5'h00 || req_addr[3:0] != 4'd0)) begin
          model_fault <= 1'b1;
        end
        if (req_write && !req_wide && req_addr[16:12] != 5'h00) begin
          model_fault <= 1'b1;
        end
        core_accesses <= core_accesses + 1;
        if (core_busy == 0) begin
          take = 1'b1;
        end else begin
          busy_countdown <= core_busy;
        end
      end else if (busy_countdown > 1) begin
        busy_countdown <= busy_countdown - 1;
      end else if (busy_countdown == 1) begin
        take = 1'b1;
        busy_countdown <= -1;
      end

      if (take) begin
        refused = (req_addr == 17'h00FF0) || (req_addr == busy_address);
        pending_error <= refused;
        pending_addr <= req_addr;
        pending_write <= req_write;
        if (req_write) begin
          core_writes_at[req_addr] = core_writes_at.exists(req_addr) ? core_writes_at[req_addr] + 1 : 1;
          pending_rdata <= write_tag(req_addr, req_wdata);
        end else if (req_addr[16:12] == 5'h00) begin
          pending_rdata <= csr_store[req_addr[11:2]];
        end else begin
          pending_rdata <= quarter_of(memory_word(req_addr), req_addr[3:2]);
        end
        if (req_write && !refused) begin
          write_log_addr.push_back(req_addr);
          write_log_data.push_back(req_wdata);
          write_log_time.push_back($realtime);
          if (req_addr[16:12] == 5'h00) begin
            csr_store[req_addr[11:2]] <= req_wdata[31:0];
          end else if (req_addr[16]) begin
            spad_store[req_addr[15:4]] <= req_wdata;
          end else begin
            cstore_store[req_addr[11:4]] <= req_wdata;
          end
        end
        core_countdown <= core_latency;
      end else if (core_countdown > 0) begin
        core_countdown <= core_countdown - 1;
      end else if (core_countdown == 0) begin
        rsp_valid <= 1'b1;
        core_countdown <= -1;
        response_log_addr.push_back(pending_addr);
        response_log_write.push_back(pending_write);
        response_log_time.push_back($realtime);
      end
    end
  end

  assign rsp_error = rsp_valid ? pending_error : 1'b0;
  assign rsp_rdata = rsp_valid ? pending_rdata : 32'hDEAD_BEEF;

  // Bridge monitor
  logic         current_write;
  logic [16:0]  current_addr;
  logic [127:0] current_wdata;
  logic         current_open = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      current_open <= 1'b0;
    end else begin
      if (host_start) begin
        if (host_busy) begin
          fail("host_start while host_busy");
        end
        current_write <= host_write;
        current_addr <= host_addr;
        current_wdata <= host_wdata;
        current_open <= 1'b1;
      end
      if (host_done) begin
        if (!current_open) begin
          fail("host_done without an open request");
        end
        if (!host_error && current_write && host_rdata !== write_tag(current_addr, current_wdata)) begin
          fail($sformatf("write to %h completed with the response of another access", current_addr));
        end
        current_open <= 1'b0;
      end
    end
  end

  // AHB master
  // Inputs are driven at the falling edge, so that the slave samples them at
  // the next rising edge, and the cycle's outputs are read at the same time.
  int          queue_kind [QUEUE_SIZE];
  logic        queue_write [QUEUE_SIZE];
  logic [16:0] queue_addr [QUEUE_SIZE];
  logic [2:0]  queue_size [QUEUE_SIZE];
  logic [31:0] queue_wdata [QUEUE_SIZE];
  int          queue_result [QUEUE_SIZE];
  logic [31:0] queue_rdata [QUEUE_SIZE];
  int          queue_waits [QUEUE_SIZE];
  int          queue_address_cycle [QUEUE_SIZE];
  int          queue_end_edge [QUEUE_SIZE];
  int          queue_count = 0;
  int          next_index = 0;
  int          data_index = -1;
  int          data_error_cycles = 0;
  longint      hclk_cycle = 0;
  longint      watchdog_cycles = 60000;
  int          reset_fall_cycle = -1;
  int          reset_errors = 0;
  int          reset_error_worst = 0;
  int          errors = 0;

  // A one-cycle hresetn can be high again by the falling edge, so the
  // master also looks at the level sampled by the rising edge.
  logic        reset_sampled = 1'b0;

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    reset_sampled <= !hresetn;
  end

  always @(negedge hclk) begin
    if (hresetn && reset_sampled && data_index >= 0) begin
      queue_result[data_index] = RESULT_RESET;
      data_index = -1;
      data_error_cycles = 0;
    end
    if (!hresetn) begin
      if (data_index >= 0) begin
        queue_result[data_index] = RESULT_RESET;
      end
      data_index = -1;
      data_error_cycles = 0;
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwdata <= 32'd0;
    end else begin
      // Response checks on the cycle that ends at the next edge
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1) begin
        fail("hreadyout or hresp unknown");
      end
      if (hrdata != 32'd0 && !(hreadyout && !hresp && data_index >= 0 && !queue_write[data_index])) begin
        fail("hrdata not zero outside the last cycle of a read");
      end
      if (data_index < 0 && (!hreadyout || hresp)) begin
        fail("response without a transfer in its data phase");
      end
      if (hresp && !hreadyout) begin
        data_error_cycles = data_error_cycles + 1;
        if (data_error_cycles > 1) begin
          fail("ERROR first cycle longer than one cycle");
        end
      end
      if (hresp && hreadyout && data_error_cycles != 1) begin
        fail("ERROR last cycle without a first one");
      end
      if (!hresp && data_error_cycles != 0) begin
        fail("ERROR first cycle not followed by the last one");
      end

      // ERROR at a core reset ends by the seventh hclk edge after the fall.
      // Edges count from the first one after the fall (edge 1), and the access
      // ends at the edge that samples the last ERROR cycle.
      if (data_index >= 0 && hresp && hreadyout && reset_fall_cycle >= 0 && int'(hclk_cycle) + 1 > reset_fall_cycle
          && queue_address_cycle[data_index] - reset_fall_cycle <= RESET_ERROR_LAST_ADDRESS) begin
        queue_end_edge[data_index] = int'(hclk_cycle) + 1 - reset_fall_cycle;
        reset_errors = reset_errors + 1;
        if (queue_end_edge[data_index] > reset_error_worst) begin
          reset_error_worst = queue_end_edge[data_index];
        end
        if (queue_end_edge[data_index] > RESET_ERROR_END) begin
          fail($sformatf("%s of %h (transfer %0d), address phase at hclk edge %0d after core_rst_n fell, ended ERROR at edge %0d, bound edge %0d",
                         access_name(queue_write[data_index]), queue_addr[data_index], data_index,
                         queue_address_cycle[data_index] - reset_fall_cycle, queue_end_edge[data_index], RESET_ERROR_END));
        end
      end

      hwdata <= (data_index >= 0 && queue_write[data_index]) ? queue_wdata[data_index] : 32'hBAD0_BAD0;

      if (hreadyout) begin
        if (data_index >= 0) begin
          queue_result[data_index] = hresp ? RESULT_ERROR : RESULT_OKAY;
          queue_rdata[data_index] = hrdata;
        end
        data_error_cycles = 0;
        data_index = -1;
        if (next_index < queue_count) begin
          hsel <= (queue_kind[next_index] != KIND_UNSELECTED);
          haddr <= queue_addr[next_index];
          hwrite <= queue_write[next_index];
          hsize <= queue_size[next_index];
          case (queue_kind[next_index])
            KIND_IDLE: htrans <= 2'b00;
            KIND_BUSY: htrans <= 2'b01;
            default: htrans <= 2'b10;
          endcase
          queue_address_cycle[next_index] = int'(hclk_cycle) + 1;
          if (queue_kind[next_index] == KIND_NONSEQ) begin
            data_index = next_index;
            queue_waits[data_index] = 0;
          end else begin
            queue_result[next_index] = RESULT_OKAY;
          end
          next_index = next_index + 1;
        end else begin
          hsel <= 1'b0;
          htrans <= 2'b00;
        end
      end else if (data_index >= 0) begin
        queue_waits[data_index] = queue_waits[data_index] + 1;
      end
    end
  end

  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // Queue helpers
  function automatic int push(input int kind, input logic write, input logic [16:0] address, input logic [2:0] size, input logic [31:0] data);
    int index;
    if (queue_count == QUEUE_SIZE) begin
      $display("BENCH FAIL transfer queue full");
      $finish;
    end
    index = queue_count;
    queue_kind[index] = kind;
    queue_write[index] = write;
    queue_addr[index] = address;
    queue_size[index] = size;
    queue_wdata[index] = data;
    queue_result[index] = RESULT_PENDING;
    queue_rdata[index] = 32'd0;
    queue_waits[index] = 0;
    queue_address_cycle[index] = -1;
    queue_end_edge[index] = -1;
    queue_count = queue_count + 1;
    return index;
  endfunction

  function automatic int push_write(input logic [16:0] address, input logic [31:0] data);
    return push(KIND_NONSEQ, 1'b1, address, 3'b010, data);
  endfunction

  function automatic int push_read(input logic [16:0] address);
    return push(KIND_NONSEQ, 1'b0, address, 3'b010, 32'd0);
  endfunction

  task automatic wait_all();
    int guard;
    guard = 0;
    while ((next_index < queue_count || data_index >= 0 || !queue_settled()) && guard < 4000) begin
      hclk_cycles(1);
      guard = guard + 1;
    end
    if (guard >= 4000) begin
      fail("transfers did not finish");
    end
    hclk_cycles(1);
  endtask

  // Results never return to pending, so the scan resumes where it stopped
  int settled_count = 0;

  function automatic bit queue_settled();
    while (settled_count < queue_count && queue_result[settled_count] != RESULT_PENDING) begin
      settled_count = settled_count + 1;
    end
    return settled_count == queue_count;
  endfunction

  function automatic string result_name(input int result);
    case (result)
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "ERROR";
      RESULT_RESET: return "cut by hresetn";
      default: return "pending";
    endcase
  endfunction

  task automatic expect_result(input int index, input int result, input string what);
    if (queue_result[index] != result) begin
      fail($sformatf("%s: transfer %0d at %h ended %0d, expected %0d", what, index, queue_addr[index], queue_result[index], result));
    end
  endtask

  task automatic expect_read(input int index, input logic [31:0] data, input string what);
    expect_result(index, RESULT_OKAY, what);
    if (queue_rdata[index] !== data) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, queue_addr[index], queue_rdata[index], data));
    end
  endtask

  // The test side acts just after a rising edge, so that the master sees the
  // change at the falling edge that follows.
  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  // Resets
  // hresetn rises just after an edge, so a transfer queued now is driven in
  // the first cycle after the reset.
  task automatic host_reset(input int cycles);
    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(cycles);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_up();
    int guard;
    guard = 0;
    while ((core_down !== 1'b0 || host_busy !== 1'b0) && guard < 200) begin
      hclk_cycles(1);
      guard = guard + 1;
    end
    if (guard >= 200) begin
      fail("core_down or host_busy stuck");
    end
  endtask

  // Staged 128-bit write as four quarters
  task automatic write_word(input logic [16:0] address, input logic [127:0] data);
    int index;
    for (int quarter = 0; quarter < 4; quarter++) begin
      index = push_write(address + 17'(4 * quarter), data[32 * quarter +: 32]);
    end
    wait_all();
    expect_result(index, RESULT_OKAY, "word commit");
  endtask

  task automatic check_word(input logic [16:0] address, input logic [127:0] data, input string what);
    int index [4];
    for (int quarter = 0; quarter < 4; quarter++) begin
      index[quarter] = push_read(address + 17'(4 * quarter));
    end
    wait_all();
    for (int quarter = 0; quarter < 4; quarter++) begin
      expect_read(index[quarter], data[32 * quarter +: 32], what);
    end
  endtask

  task automatic report_counts();
    int count [4];
    count = '{0, 0, 0, 0};
    for (int i = 0; i < queue_count; i++) begin
      count[queue_result[i]] = count[queue_result[i]] + 1;
    end
    $display("transfers %0d: okay %0d, error %0d, cut by hresetn %0d, core accesses %0d", queue_count, count[RESULT_OKAY], count[RESULT_ERROR], count[RESULT_RESET], core_accesses);
  endtask

  // Test words with four distinct, nonzero quarters
  function automatic logic [127:0] test_word(input int serial, input int version);
    logic [127:0] word;
    for (int quarter = 0; quarter < 4; quarter++) begin
      word[32 * quarter +: 32] = {4'(8 + quarter), 4'(version), 24'(serial)};
    end
    return word;
  endfunction

  task automatic preload_word(input logic [16:0] address, input logic [127:0] data);
    if (address[16]) begin
      spad_store[address[15:4]] = data;
    end else begin
      cstore_store[address[11:4]] = data;
    end
  endtask

  // Returns just after the falling edge at which the master drives an address
  // phase to address, so before the rising edge that samples it
  task automatic wait_address_phase(input logic [16:0] address);
    int guard;
    guard = 0;
    do begin
      @(negedge hclk);
      #0.1;
      guard = guard + 1;
    end while (!(hsel === 1'b1 && htrans === 2'b10 && haddr === address) && guard < 200);
    if (guard >= 200) begin
      fail($sformatf("no address phase to %h", address));
    end
  endtask

  // hresetn first sampled low at the edge offset cycles after the one that
  // samples the address phase, and held for low edges
  task automatic host_reset_after_address(input logic [16:0] address, input int offset, input int low);
    wait_address_phase(address);
    hclk_cycles(offset);
    hresetn = 1'b0;
    hclk_cycles(low);
    hresetn = 1'b1;
  endtask

  // Both sides quiet and the core model done with any late access
  task automatic wait_core_idle();
    int guard;
    hclk_cycles(2);
    guard = 0;
    while ((busy_countdown >= 0 || core_countdown >= 0 || host_busy !== 1'b0) && guard < 200) begin
      hclk_cycles(1);
      guard = guard + 1;
    end
    if (guard >= 200) begin
      fail("core model or bridge did not go idle");
    end
  endtask

  // Checks that the writes logged since log_start are at most one write of
  // data to address, and counts them
  task automatic logged_writes(input int log_start, input logic [16:0] address, input logic [127:0] data, input string what, output int count);
    count = write_log_addr.size() - log_start;
    if (count > 1) begin
      fail($sformatf("%s: %0d writes for one commit", what, count));
    end
    for (int i = log_start; i < write_log_addr.size(); i++) begin
      if (write_log_addr[i] !== address) begin
        fail($sformatf("%s: write at %h, expected %h", what, write_log_addr[i], address));
      end else if (write_log_data[i] !== data) begin
        fail($sformatf("%s: %h written at %h, expected %h", what, write_log_data[i], address, data));
      end
    end
  endtask

  // Core reset timing
  // The core does its last work before a reset at the second core_clk edge
  // after core_rst_n falls (core_reset_edge), and its first work after the
  // reset at the third edge after the pin rises, one edge past
  // core_release_edge. The last rising edge of each clock is kept in ps, so
  // that the tests can place the pin clear of both clocks.
  realtime core_reset_edge = 0.0;
  realtime core_release_edge = 0.0;
  realtime reset_fall_time = 0.0;
  int      edges_since_fall = 0;
  int      edges_since_rise = 0;
  longint  hclk_edge_ps = 0;
  longint  core_edge_ps = 0;

  // The time goes through a variable, because Verilator rounds $realtime to
  // whole ns when it is cast to an integer in one expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge hclk) begin
    hclk_edge_ps = now_ps();
  end

  always @(negedge core_rst_n) begin
    reset_fall_cycle = int'(hclk_cycle);
    reset_fall_time = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge_ps = now_ps();
    if (core_rst_n === 1'b0) begin
      edges_since_rise = 0;
      edges_since_fall = edges_since_fall + 1;
      if (edges_since_fall == 2) begin
        core_reset_edge = $realtime;
      end
      if (edges_since_fall == 3 && core_rst !== 1'b1) begin
        fail("core not in reset two core_clk edges after core_rst_n fell");
      end
    end else begin
      edges_since_fall = 0;
      edges_since_rise = edges_since_rise + 1;
      if (edges_since_rise == 2) begin
        core_release_edge = $realtime;
      end
      if (edges_since_rise == 3 && core_rst !== 1'b0) begin
        fail("core still in reset two core_clk edges after core_rst_n rose");
      end
    end
  end

  task automatic wait_until_ps(input longint at);
    longint now;
    now = now_ps();
    if (at > now) begin
      #(real'(at - now) / 1000.0);
    end
  endtask

  // The pins that the core reset tests move at a core_clk falling edge can
  // still meet an hclk edge (1 GHz against 100 MHz), so they go through here.
  task automatic set_core_reset_pin(input logic level);
    wait_until_ps(clear_of_edges(now_ps()));
    core_rst_n = level;
  endtask

  function automatic bit near_edge(input longint at, input longint edge_ps, input longint period_ps);
    longint phase;
    phase = (at - edge_ps) % period_ps;
    return phase < 2 || phase > period_ps - 2;
  endfunction

  // A pin change in the same time step as a clock edge would leave the order
  // to the simulator, so the change is moved 2 ps at a time until it is clear
  // of both clocks.
  function automatic longint clear_of_edges(input longint at);
    longint moved;
    moved = at;
    while (near_edge(moved, hclk_edge_ps, 2 * hclk_half_ps) || near_edge(moved, core_edge_ps, 2 * core_half_ps)) begin
      moved = moved + 2;
    end
    return moved;
  endfunction

  // Judges an access around a core reset from the core model's logs since
  // write_start and response_start. The core answers it once at most, and a
  // write takes effect once at most, and exactly once if answered OKAY. An
  // access that the core answered at least one hclk period before the pin fell,
  // or after the reset, gets its own response. One answered later but before
  // core_reset_edge gets its own response or ERROR, and one not answered by
  // then gets ERROR. A write answered ERROR may have taken effect only up to
  // core_reset_edge.
  task automatic judge_access(input int index, input logic [16:0] core_address, input logic [127:0] data,
                              input int write_start, input int response_start, input string what,
                              output int effects, output bit late);
    int answers;
    realtime answered_at;
    realtime effect_at;
    longint lead_ps;
    bit answered_early;
    bit answered_before;
    bit answered_after;

    answers = 0;
    answered_at = 0.0;
    for (int i = response_start; i < response_log_addr.size(); i++) begin
      if (response_log_addr[i] === core_address && response_log_write[i] === queue_write[index]) begin
        answers = answers + 1;
        answered_at = response_log_time[i];
      end
    end
    effects = 0;
    effect_at = 0.0;
    late = 1'b0;
    if (queue_write[index]) begin
      for (int i = write_start; i < write_log_addr.size(); i++) begin
        if (write_log_addr[i] === core_address && write_log_data[i] === data) begin
          effects = effects + 1;
          effect_at = write_log_time[i];
          late = late | (write_log_time[i] > core_reset_edge);
        end
      end
    end

    if (answers > 1 || effects > 1) begin
      fail($sformatf("%s: carried out %0d times", what, answers > effects ? answers : effects));
    end
    if (queue_result[index] == RESULT_PENDING) begin
      fail({what, ": not answered"});
      return;
    end

    // Compared in whole ps, to keep rounding out of the one-period limit
    lead_ps = longint'((reset_fall_time - answered_at) * 1000.0);
    answered_early = answers == 1 && lead_ps >= 2 * hclk_half_ps;
    answered_before = answers == 1 && answered_at < core_reset_edge;
    answered_after = answers == 1 && answered_at > core_release_edge;
    if (answered_early && queue_result[index] != RESULT_OKAY) begin
      fail($sformatf("%s: the core answered %.3f ns before core_rst_n fell, at least one hclk period, but the access ended %s",
                     what, real'(lead_ps) / 1000.0, result_name(queue_result[index])));
    end else if (answered_after && queue_result[index] != RESULT_OKAY) begin
      fail($sformatf("%s: the core took it after the reset and answered %.3f ns after core_rst_n fell, but the access ended %s",
                     what, answered_at - reset_fall_time, result_name(queue_result[index])));
    end else if (!answered_before && !answered_after && queue_result[index] != RESULT_ERROR) begin
      fail($sformatf("%s: the core had not answered when it entered reset, %.3f ns after core_rst_n fell, but the access ended %s",
                     what, core_reset_edge - reset_fall_time, result_name(queue_result[index])));
    end else if (!queue_write[index] && queue_result[index] == RESULT_OKAY) begin
      expect_read(index, data[31:0], what);
    end

    if (queue_write[index] && queue_result[index] == RESULT_OKAY && effects != 1) begin
      fail({what, ": answered OKAY but not carried out"});
    end
    if (queue_write[index] && queue_result[index] == RESULT_ERROR && late) begin
      fail($sformatf("%s: answered ERROR and carried out %.3f ns after core_rst_n fell, with the core's last edge before the reset at %.3f ns",
                     what, effect_at - reset_fall_time, core_reset_edge - reset_fall_time));
    end
  endtask

  // Clock-domain position of the acknowledge against a core reset. Each marker
  // holds the hclk cycle in which stage 1 of its synchronizer first held the
  // new level, so the two compare as they reach the hclk side.
  int ack_reached = -1;
  int reset_reached = -1;

  always @(posedge hclk) begin
    if (host_start) begin
      ack_reached = -1;
      reset_reached = -1;
    end else begin
      if (u_host_bridge.u_acknowledge_sync.stage_1 === 1'b1 && ack_reached < 0) begin
        ack_reached = int'(hclk_cycle);
      end
      if (u_host_bridge.u_core_down_sync.stage_1 === 1'b1 && reset_reached < 0) begin
        reset_reached = int'(hclk_cycle);
      end
    end
  end

  // Tests

  task automatic test_basic();
    int index [16];
    int accesses;

    // Registers
    index[0] = push_write(17'h00010, 32'h1234_5678);
    index[1] = push_write(17'h00FFC, 32'hCAFE_F00D);
    index[2] = push_read(17'h00010);
    index[3] = push_read(17'h00FFC);
    index[4] = push_read(17'h00FF0);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "register write");
    expect_result(index[1], RESULT_OKAY, "register write");
    expect_read(index[2], 32'h1234_5678, "register read");
    expect_read(index[3], 32'hCAFE_F00D, "register read");
    expect_result(index[4], RESULT_ERROR, "error from the core");

    // Staged writes to both memories
    write_word(17'h01230, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    write_word(17'h1ABC0, 128'hAAAA_0003_AAAA_0002_AAAA_0001_AAAA_0000);
    check_word(17'h01230, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210, "control store word");
    check_word(17'h1ABC0, 128'hAAAA_0003_AAAA_0002_AAAA_0001_AAAA_0000, "scratchpad word");

    // Quarters 0 to 2 answer at once and reach nothing in the core
    accesses = core_accesses;
    index[0] = push_write(17'h10000, 32'h1111_0000);
    index[1] = push_write(17'h10004, 32'h1111_0001);
    index[2] = push_write(17'h10008, 32'h1111_0002);
    wait_all();
    for (int i = 0; i < 3; i++) begin
      expect_result(index[i], RESULT_OKAY, "staged quarter");
      if (queue_waits[index[i]] != 0) begin
        fail("staged quarter took wait states");
      end
    end
    if (core_accesses != accesses) begin
      fail("staged quarter reached the core");
    end

    // The staging word is shared and kept, so quarter 3 alone commits it again
    index[0] = push_write(17'h1004C, 32'h2222_0003);
    wait_all();
    check_word(17'h10040, 128'h2222_0003_1111_0002_1111_0001_1111_0000, "shared staging word");
    index[0] = push_write(17'h01004, 32'h3333_0001);
    index[1] = push_write(17'h0100C, 32'h3333_0003);
    wait_all();
    check_word(17'h01000, 128'h3333_0003_1111_0002_3333_0001_1111_0000, "partial staging");

    // Unsupported transfers get ERROR and never reach the core
    accesses = core_accesses;
    index[0] = push(KIND_NONSEQ, 1'b0, 17'h00010, 3'b000, 32'd0);
    index[1] = push(KIND_NONSEQ, 1'b1, 17'h00010, 3'b001, 32'd0);
    index[2] = push(KIND_NONSEQ, 1'b1, 17'h01002, 3'b010, 32'd0);
    index[3] = push(KIND_NONSEQ, 1'b0, 17'h00011, 3'b010, 32'd0);
    index[4] = push(KIND_NONSEQ, 1'b0, 17'h00010, 3'b011, 32'd0);
    index[5] = push_read(17'h02000);
    index[6] = push_write(17'h0FFFC, 32'd5);
    index[7] = push_write(17'h0800C, 32'd5);
    index[8] = push_write(17'h02008, 32'd5);
    wait_all();
    for (int i = 0; i < 9; i++) begin
      expect_result(index[i], RESULT_ERROR, "unsupported transfer");
    end
    if (core_accesses != accesses) begin
      fail("unsupported transfer reached the core");
    end

    // IDLE, BUSY and unselected transfers take no wait states and change nothing
    index[0] = push(KIND_IDLE, 1'b1, 17'h00010, 3'b010, 32'd0);
    index[1] = push(KIND_BUSY, 1'b1, 17'h00010, 3'b010, 32'd0);
    index[2] = push(KIND_UNSELECTED, 1'b1, 17'h00010, 3'b010, 32'd0);
    index[3] = push_read(17'h00010);
    wait_all();
    expect_read(index[3], 32'h1234_5678, "register after idle transfers");
    if (core_accesses != accesses + 1) begin
      fail("idle transfer reached the core");
    end

    // Back-to-back traffic with a slow core
    core_latency = 9;
    for (int i = 0; i < 6; i++) begin
      index[2 * i] = push_write(17'(17'h00100 + 4 * i), 32'(32'h5000_0000 + i));
      index[2 * i + 1] = push_read(17'(17'h00100 + 4 * i));
    end
    wait_all();
    for (int i = 0; i < 6; i++) begin
      expect_read(index[2 * i + 1], 32'(32'h5000_0000 + i), "back-to-back");
    end
    core_latency = 0;
    index[0] = push_read(17'h00104);
    wait_all();
    expect_read(index[0], 32'h5000_0001, "fast core");
    core_latency = 2;
  endtask

  // hresetn alone, in mid-traffic at every offset, with a write and a read in
  // the first cycle after it ends.
  task automatic test_host_reset();
    int index [4];
    logic [16:0] address;
    int taken = 0;
    int latencies [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 20, 40};

    // Idle reset, then a write and a read in the first cycle after it
    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(1);
    index[0] = push_write(17'h00040, 32'hA5A5_0001);
    index[1] = push_read(17'h00040);
    hresetn = 1'b1;
    wait_all();
    expect_result(index[0], RESULT_OKAY, "write in the first cycle after hresetn");
    expect_read(index[1], 32'hA5A5_0001, "read after hresetn");

    // The staging word is cleared
    void'(push_write(17'h01200, 32'h7777_0000));
    void'(push_write(17'h01204, 32'h7777_0001));
    wait_all();
    host_reset(2);
    void'(push_write(17'h0120C, 32'h7777_0003));
    wait_all();
    check_word(17'h01200, 128'h7777_0003_0000_0000_0000_0000_0000_0000, "staging after hresetn");

    // A reset at each offset into an access, for short and long core
    // latencies. The withdrawn access may or may not take effect, but the
    // accesses in the first cycles after the reset must get their own answers.
    foreach (latencies[which]) begin
      core_latency = latencies[which];
      for (int offset = 0; offset < 8; offset++) begin
        address = 17'(17'h00200 + 4 * (8 * which + offset));
        index[0] = push_write(17'h00400, 32'(32'hC000_0000 + offset));
        wait_all();
        index[0] = push_write(address, 32'(32'hD000_0000 + offset));
        hclk_cycles(offset);
        hresetn = 1'b0;
        hclk_cycles(1);
        if (offset % 2 == 0) begin
          index[1] = push_write(17'h00400, 32'(32'hE000_0000 + offset));
          index[2] = push_read(17'h00400);
          index[3] = push_read(17'h00404);
        end else begin
          index[2] = push_read(17'h00404);
          index[1] = push_write(17'h00400, 32'(32'hE000_0000 + offset));
          index[3] = push_read(17'h00400);
        end
        hresetn = 1'b1;
        wait_all();
        expect_result(index[1], RESULT_OKAY, $sformatf("write after hresetn at offset %0d", offset));
        if (offset % 2 == 0) begin
          expect_read(index[2], 32'(32'hE000_0000 + offset), $sformatf("read after hresetn at offset %0d", offset));
          expect_read(index[3], csr_store[17'h00404 >> 2], $sformatf("second read after hresetn at offset %0d", offset));
        end else begin
          expect_read(index[2], csr_store[17'h00404 >> 2], $sformatf("first read after hresetn at offset %0d", offset));
          expect_read(index[3], 32'(32'hE000_0000 + offset), $sformatf("read after hresetn at offset %0d", offset));
        end
        if (core_writes_at.exists(address) && core_writes_at[address] > 1) begin
          fail("withdrawn write performed twice");
        end
        if (core_writes_at.exists(address)) begin
          taken = taken + 1;
        end
      end
    end
    $display("withdrawn writes that took effect: %0d of %0d", taken, 8 * $size(latencies));
    core_latency = 2;
  endtask

  // core_rst_n alone: idle, while accesses arrive, in mid-traffic at every
  // offset, the shortest pulse, and between quarter writes.
  task automatic test_core_reset();
    int index [8];
    int accesses;
    logic [16:0] address;
    int errored = 0;
    int errored_taken = 0;
    int short_errored = 0;
    int short_taken = 0;
    int short_cycles;
    int write_start;
    int response_start;
    int effects;
    bit late;
    logic [31:0] old_value;
    int count;
    string what;

    // Idle pulse, then an access as soon as core_down falls
    index[0] = push_write(17'h00080, 32'h0BAD_CAFE);
    wait_all();
    @(negedge core_clk);
    set_core_reset_pin(1'b0);
    hclk_cycles(6);
    set_core_reset_pin(1'b1);
    while (core_down !== 1'b0) begin
      hclk_cycles(1);
    end
    index[0] = push_read(17'h00080);
    wait_all();
    expect_read(index[0], 32'h0BAD_CAFE, "read in the first cycle after core_down falls");

    // While the core is down, core accesses get ERROR at once and staging works
    set_core_reset_pin(1'b0);
    while (core_down !== 1'b1) begin
      hclk_cycles(1);
    end
    accesses = core_accesses;
    index[0] = push_read(17'h00080);
    index[1] = push_write(17'h00080, 32'd1);
    index[2] = push_write(17'h01300, 32'h4444_0000);
    index[3] = push_write(17'h01304, 32'h4444_0001);
    index[4] = push_write(17'h01308, 32'h4444_0002);
    index[5] = push_write(17'h0130C, 32'h4444_0003);
    index[6] = push_read(17'h01300);
    wait_all();
    expect_result(index[0], RESULT_ERROR, "read while core is down");
    expect_result(index[1], RESULT_ERROR, "write while core is down");
    expect_result(index[5], RESULT_ERROR, "commit while core is down");
    expect_result(index[6], RESULT_ERROR, "memory read while core is down");
    for (int i = 2; i < 5; i++) begin
      expect_result(index[i], RESULT_OKAY, "staged quarter while core is down");
    end
    for (int i = 0; i < 7; i++) begin
      if (queue_waits[index[i]] > 1) begin
        fail("access waited while core is down");
      end
    end
    if (core_accesses != accesses) begin
      fail("access reached a core in reset");
    end
    set_core_reset_pin(1'b1);
    wait_core_up();
    index[0] = push_write(17'h0130C, 32'h4444_0003);
    wait_all();
    check_word(17'h01300, 128'h4444_0003_4444_0002_4444_0001_4444_0000, "staging kept through a core reset");

    // A core reset at each offset into a slow access
    core_latency = 12;
    for (int offset = 0; offset < 24; offset++) begin
      address = 17'(17'h00600 + 4 * offset);
      write_start = write_log_addr.size();
      response_start = response_log_addr.size();
      index[0] = push_write(address, 32'(32'hF000_0000 + offset));
      repeat (2 + offset) @(posedge core_clk);
      @(negedge core_clk);
      set_core_reset_pin(1'b0);
      index[1] = push_read(17'h00404);
      wait_all();
      expect_result(index[1], RESULT_ERROR, "read while core is down");
      hclk_cycles(3);
      set_core_reset_pin(1'b1);
      wait_core_up();
      wait_core_idle();
      judge_access(index[0], address, {96'd0, 32'(32'hF000_0000 + offset)}, write_start, response_start,
                   $sformatf("write with core_rst_n falling %0d core_clk cycles into it", 2 + offset), effects, late);
      judge_access(index[1], 17'h00404, {96'd0, csr_store[17'h00404 >> 2]}, write_start, response_start,
                   "read while core is down", count, late);
      index[2] = push_read(17'h00404);
      index[3] = push_read(address);
      wait_all();
      expect_read(index[2], csr_store[17'h00404 >> 2], "read after a core reset");
      if (queue_result[index[0]] == RESULT_OKAY) begin
        expect_read(index[3], 32'(32'hF000_0000 + offset), "write answered OKAY");
      end else begin
        errored = errored + 1;
        if (core_writes_at.exists(address)) begin
          errored_taken = errored_taken + 1;
        end
      end
      if (core_writes_at.exists(address) && core_writes_at[address] > 1) begin
        fail("write performed twice around a core reset");
      end
    end
    $display("writes answered ERROR at a core reset: %0d of 24, of which %0d took effect", errored, errored_taken);

    // A core reset at each core_clk offset into back-to-back traffic, so
    // that it also meets accesses waiting on host_busy
    for (int latency = 0; latency <= 2; latency += 2) begin
      core_latency = latency;
      for (int offset = 0; offset < 40; offset++) begin
        address = 17'(17'h00800 + 4 * offset);
        old_value = csr_store[address[11:2]];
        write_start = write_log_addr.size();
        response_start = response_log_addr.size();
        index[0] = push_write(address, 32'(32'h7000_0000 + offset + 64 * latency));
        index[1] = push_read(17'h00404);
        index[2] = push_read(17'h0040C);
        index[3] = push_read(address);
        repeat (offset) @(posedge core_clk);
        @(negedge core_clk);
        set_core_reset_pin(1'b0);
        wait_all();
        if (queue_result[index[1]] == RESULT_OKAY) begin
          expect_read(index[1], csr_store[17'h00404 >> 2], "read in traffic at a core reset");
        end
        if (queue_result[index[2]] == RESULT_OKAY) begin
          expect_read(index[2], csr_store[17'h0040C >> 2], "read in traffic at a core reset");
        end
        if (queue_result[index[3]] == RESULT_OKAY) begin
          expect_read(index[3], 32'(32'h7000_0000 + offset + 64 * latency), "read back in traffic at a core reset");
        end
        set_core_reset_pin(1'b1);
        wait_core_up();
        wait_core_idle();
        what = $sformatf("traffic with core_rst_n falling %0d core_clk cycles in, latency %0d", offset, latency);
        judge_access(index[0], address, {96'd0, 32'(32'h7000_0000 + offset + 64 * latency)}, write_start, response_start,
                     {"write in ", what}, effects, late);
        judge_access(index[1], 17'h00404, {96'd0, csr_store[17'h00404 >> 2]}, write_start, response_start,
                     {"read in ", what}, count, late);
        judge_access(index[2], 17'h0040C, {96'd0, csr_store[17'h0040C >> 2]}, write_start, response_start,
                     {"read in ", what}, count, late);
        judge_access(index[3], address, {96'd0, effects == 1 ? 32'(32'h7000_0000 + offset + 64 * latency) : old_value},
                     write_start, response_start, {"read back in ", what}, count, late);
        index[3] = push_read(address);
        wait_all();
        if (queue_result[index[0]] == RESULT_OKAY) begin
          expect_read(index[3], 32'(32'h7000_0000 + offset + 64 * latency), "write answered OKAY at a core reset");
        end
      end
    end

    // Shortest pulse during a write, then a read queued right behind it, at
    // each offset. The pulse is four core_clk cycles, or more where that is
    // not longer than one hclk period and 0.1 ns.
    core_latency = 2;
    short_cycles = 4;
    while (short_cycles * 2 * core_half_ps <= 2 * hclk_half_ps + 100) begin
      short_cycles = short_cycles + 1;
    end
    for (int offset = 0; offset < 12; offset++) begin
      address = 17'(17'h00700 + 4 * offset);
      index[0] = push_write(17'h00408, 32'(32'h9000_0000 + offset));
      wait_all();
      write_start = write_log_addr.size();
      response_start = response_log_addr.size();
      index[0] = push_write(address, 32'(32'h8000_0000 + offset));
      index[1] = push_read(17'h00408);
      repeat (offset) @(posedge core_clk);
      @(negedge core_clk);
      set_core_reset_pin(1'b0);
      repeat (short_cycles) @(negedge core_clk);
      set_core_reset_pin(1'b1);
      wait_all();
      if (queue_result[index[1]] == RESULT_OKAY) begin
        expect_read(index[1], 32'(32'h9000_0000 + offset), "read next to a short core reset");
      end
      wait_core_up();
      wait_core_idle();
      what = $sformatf("short core reset at core_clk offset %0d", offset);
      judge_access(index[0], address, {96'd0, 32'(32'h8000_0000 + offset)}, write_start, response_start,
                   {"write at a ", what}, effects, late);
      judge_access(index[1], 17'h00408, {96'd0, 32'(32'h9000_0000 + offset)}, write_start, response_start,
                   {"read next to a ", what}, count, late);
      if (queue_result[index[0]] == RESULT_ERROR) begin
        short_errored = short_errored + 1;
        short_taken = short_taken + effects;
      end
      index[2] = push_read(17'h00408);
      wait_all();
      expect_read(index[2], 32'(32'h9000_0000 + offset), "read after a short core reset");
      if (core_writes_at.exists(address) && core_writes_at[address] > 1) begin
        fail("stale write performed after a short core reset");
      end
    end

    $display("writes answered ERROR at the shortest core reset (%0d core_clk cycles): %0d of 12, of which %0d took effect before the reset",
             short_cycles, short_errored, short_taken);

    // A core reset between quarter writes leaves the staging word whole
    index[0] = push_write(17'h1F000, 32'h6666_0000);
    index[1] = push_write(17'h1F004, 32'h6666_0001);
    wait_all();
    set_core_reset_pin(1'b0);
    hclk_cycles(4);
    set_core_reset_pin(1'b1);
    wait_core_up();
    index[2] = push_write(17'h1F008, 32'h6666_0002);
    index[3] = push_write(17'h1F00C, 32'h6666_0003);
    wait_all();
    check_word(17'h1F000, 128'h6666_0003_6666_0002_6666_0001_6666_0000, "core reset between quarters");
  endtask

  // core_rst_n falls at each core_clk edge around the acknowledge of a read.
  // Offset 0 is the edge at which the acknowledge rises, which is also the
  // first edge to sample the pin low. Latencies of 6 to 11 cycles move the
  // acknowledge against hclk.
  task automatic test_read_reset();
    localparam int FIRST_OFFSET = -4;
    localparam int OFFSETS = 15;
    string kind_name [3] = '{"register", "control store", "scratchpad"};
    string position_name [4] = '{"not yet sampled", "sampled with the reset", "between the flops", "through"};
    int okay [3][OFFSETS];
    int errored [3][OFFSETS];
    int position_okay [4] = '{0, 0, 0, 0};
    int position_error [4] = '{0, 0, 0, 0};
    int serial = 0;
    int index;
    int check_index;
    int offset;
    int position;
    int response_start;
    int effects;
    bit late;
    logic [16:0] address;
    logic [31:0] data;
    logic [127:0] word;
    string line;

    foreach (okay[kind, step]) begin
      okay[kind][step] = 0;
      errored[kind][step] = 0;
    end

    for (int round = 0; round < 6; round++) begin
      core_latency = 6 + round;
      for (int step = 0; step < OFFSETS; step++) begin
        offset = FIRST_OFFSET + step;
        for (int kind = 0; kind < 3; kind++) begin
          serial = serial + 1;
          word = test_word(serial, 1);
          data = quarter_of(word, 2'(serial));
          case (kind)
            0: begin
              address = 17'(17'h00A00 + 4 * (serial % 64));
              csr_store[address[11:2]] = data;
            end
            1: begin
              address = {5'h01, 8'(serial), 2'(serial), 2'b00};
              preload_word(address, word);
            end
            default: begin
              address = {1'b1, 12'(serial), 2'(serial), 2'b00};
              preload_word(address, word);
            end
          endcase

          response_start = response_log_addr.size();
          index = push_read(address);
          @(posedge req_valid);
          repeat (core_latency + 2 + offset) @(posedge core_clk);
          @(negedge core_clk);
          set_core_reset_pin(1'b0);
          hclk_cycles(6);
          set_core_reset_pin(1'b1);
          wait_core_up();
          wait_all();

          if (ack_reached < 0 || (reset_reached >= 0 && ack_reached > reset_reached)) begin
            position = 0;
          end else if (ack_reached == reset_reached) begin
            position = 1;
          end else if (ack_reached == reset_reached - 1) begin
            position = 2;
          end else begin
            position = 3;
          end

          if (queue_result[index] == RESULT_OKAY) begin
            okay[kind][step] = okay[kind][step] + 1;
            position_okay[position] = position_okay[position] + 1;
            expect_read(index, data, $sformatf("%s read at core reset offset %0d", kind_name[kind], offset));
          end else begin
            errored[kind][step] = errored[kind][step] + 1;
            position_error[position] = position_error[position] + 1;
            expect_result(index, RESULT_ERROR, "read at a core reset");
          end
          judge_access(index, address, {96'd0, data}, write_log_addr.size(), response_start,
                       $sformatf("%s read at core reset offset %0d", kind_name[kind], offset), effects, late);

          // An acknowledge that reaches the hclk side no later than the core
          // reset keeps its response, and a later one is too late
          if (position == 0 && queue_result[index] == RESULT_OKAY) begin
            fail($sformatf("%s read at core reset offset %0d: acknowledge %s when the core reset reached stage 1, but the read ended OKAY",
                           kind_name[kind], offset, ack_reached < 0 ? "never sampled" : "not yet sampled"));
          end else if (position != 0 && queue_result[index] != RESULT_OKAY) begin
            fail($sformatf("%s read at core reset offset %0d: acknowledge %s when the core reset reached stage 1, but the read ended %s",
                           kind_name[kind], offset, position_name[position], result_name(queue_result[index])));
          end

          // The next read gets its own data
          check_index = push_read(17'h00404);
          wait_all();
          expect_read(check_index, csr_store[17'h00404 >> 2], "read after a core reset");
        end
      end
    end

    for (int step = 0; step < OFFSETS; step++) begin
      line = $sformatf("reads at core_clk offset %3d (okay/error):", FIRST_OFFSET + step);
      for (int kind = 0; kind < 3; kind++) begin
        line = {line, $sformatf(" %s %0d/%0d", kind_name[kind], okay[kind][step], errored[kind][step])};
      end
      $display("%s", line);
    end
    for (int i = 0; i < 4; i++) begin
      $display("reads with the acknowledge %s when the reset reached stage 1: okay %0d, error %0d", position_name[i], position_okay[i], position_error[i]);
    end
    core_latency = 2;
  endtask

  // A scratchpad commit queued behind a register write that the core took
  // and hresetn then withdrew. The core works on the register write for
  // core_busy cycles, so the commit is accepted late. With offset 0 or more,
  // a second hresetn is placed at that offset from the commit's address phase.
  task automatic queued_commit(input int serial, input int offset, input int low, output int commit_index, output int performed);
    logic [16:0] address;
    logic [16:0] register;
    logic [31:0] register_data;
    logic [127:0] old_word;
    logic [127:0] new_word;
    int index;
    int log_start;
    int register_writes;
    string what;

    address = {1'b1, 12'(serial), 4'd0};
    register = 17'(17'h00C00 + 4 * (serial % 64));
    register_data = {8'hC3, 24'(serial)};
    old_word = test_word(serial, 7);
    new_word = test_word(serial, 8);
    preload_word(address, old_word);
    log_start = write_log_addr.size();
    what = $sformatf("commit queued behind a withdrawn write, hresetn %0d cycles at offset %0d", low, offset);

    index = push_write(register, register_data);
    @(posedge req_valid);
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    wait_all();
    for (int quarter = 0; quarter < 4; quarter++) begin
      index = push_write(address + 17'(4 * quarter), new_word[32 * quarter +: 32]);
    end
    commit_index = index;
    if (offset >= 0) begin
      host_reset_after_address(address + 17'd12, offset, low);
    end
    wait_all();
    wait_core_idle();

    register_writes = 0;
    performed = 0;
    for (int i = log_start; i < write_log_addr.size(); i++) begin
      if (write_log_addr[i] === register && write_log_data[i] === {96'd0, register_data}) begin
        register_writes = register_writes + 1;
      end else if (write_log_addr[i] === address && write_log_data[i] === new_word) begin
        performed = performed + 1;
      end else begin
        fail($sformatf("%s: %h written at %h", what, write_log_data[i], write_log_addr[i]));
      end
    end
    if (register_writes != 1) begin
      fail($sformatf("%s: withdrawn register write performed %0d times", what, register_writes));
    end
    if (performed > 1) begin
      fail($sformatf("%s: performed %0d times", what, performed));
    end
    if (queue_result[commit_index] == RESULT_OKAY && performed != 1) begin
      fail({what, ": answered OKAY but not performed"});
    end
    index = core_busy;
    core_busy = 0;
    check_word(address, performed == 1 ? new_word : old_word, what);
    core_busy = index;
  endtask

  // hresetn at each hclk offset from the address phase of a commit to one
  // edge past its response, held for 1 to 4 cycles, with a core that takes
  // the access at once or 30 cycles late. A commit may be dropped or
  // performed, but only whole and once.
  task automatic test_write_reset();
    string memory_name [2] = '{"scratchpad", "control store"};
    int busy_choices [2] = '{0, 30};
    int serial = 0;
    int index [4];
    int span;
    int log_start;
    int count;
    int runs;
    int performed;
    int answered;
    int read_runs = 0;
    int read_cut = 0;
    logic [16:0] address;
    logic [127:0] old_word;
    logic [127:0] new_word;
    string what;

    core_latency = 2;
    for (int memory = 0; memory < 2; memory++) begin
      runs = 0;
      performed = 0;
      answered = 0;
      foreach (busy_choices[choice]) begin
        core_busy = busy_choices[choice];

        // Length of the commit without a reset, address phase included
        address = memory == 0 ? 17'h1F800 : 17'h01F00;
        write_word(address, test_word(0, 0));
        span = queue_waits[queue_count - 1] + 1;
        wait_core_idle();

        for (int low = 1; low <= 4; low++) begin
          for (int offset = 0; offset <= span + 1; offset++) begin
            serial = serial + 1;
            address = memory == 0 ? {1'b1, 12'(serial), 4'd0} : {5'h01, 8'(serial), 4'd0};
            old_word = test_word(serial, 2);
            new_word = test_word(serial, 3);
            preload_word(address, old_word);
            log_start = write_log_addr.size();
            what = $sformatf("%s commit, busy %0d, hresetn %0d cycles at offset %0d", memory_name[memory], core_busy, low, offset);

            for (int quarter = 0; quarter < 4; quarter++) begin
              index[quarter] = push_write(address + 17'(4 * quarter), new_word[32 * quarter +: 32]);
            end
            host_reset_after_address(address + 17'd12, offset, low);
            wait_all();
            wait_core_idle();

            logged_writes(log_start, address, new_word, what, count);
            if (queue_result[index[3]] == RESULT_OKAY) begin
              answered = answered + 1;
              if (count != 1) begin
                fail({what, ": answered OKAY but not performed"});
              end
            end else if (queue_result[index[3]] != RESULT_RESET) begin
              fail({what, ": commit ended with ERROR"});
            end
            runs = runs + 1;
            performed = performed + count;
            core_busy = 0;
            check_word(address, count == 1 ? new_word : old_word, what);
            core_busy = busy_choices[choice];
          end
        end
      end
      $display("writes cut by hresetn, %s: %0d commits, %0d performed whole, %0d of them answered OKAY", memory_name[memory], runs, performed, answered);
    end

    // A commit accepted late, behind a withdrawn access
    core_busy = 30;
    runs = 0;
    performed = 0;
    answered = 0;
    queued_commit(2000, -1, 0, index[0], count);
    span = queue_waits[index[0]] + 1;
    for (int low = 1; low <= 4; low++) begin
      for (int offset = 0; offset <= span + 1; offset++) begin
        serial = serial + 1;
        queued_commit(serial, offset, low, index[0], count);
        runs = runs + 1;
        performed = performed + count;
        if (queue_result[index[0]] == RESULT_OKAY) begin
          answered = answered + 1;
        end
      end
    end
    $display("writes cut by hresetn while queued behind a withdrawn write: %0d commits, %0d performed whole, %0d of them answered OKAY", runs, performed, answered);

    // A read withdrawn by hresetn writes nothing
    address = 17'h01E04;
    preload_word(address, test_word(1000, 0));
    index[0] = push_read(address);
    wait_all();
    span = queue_waits[index[0]] + 1;
    for (int low = 1; low <= 4; low++) begin
      for (int offset = 0; offset <= span + 1; offset++) begin
        log_start = write_log_addr.size();
        index[0] = push_read(address);
        host_reset_after_address(address, offset, low);
        wait_all();
        wait_core_idle();
        if (write_log_addr.size() != log_start) begin
          fail($sformatf("read withdrawn by hresetn at offset %0d wrote %h", offset, write_log_addr[log_start]));
        end
        if (queue_result[index[0]] == RESULT_OKAY) begin
          expect_read(index[0], quarter_of(test_word(1000, 0), 2'd1), "read around hresetn");
        end else begin
          expect_result(index[0], RESULT_RESET, "read around hresetn");
          read_cut = read_cut + 1;
        end
        read_runs = read_runs + 1;
        index[1] = push_read(address);
        wait_all();
        expect_read(index[1], quarter_of(test_word(1000, 0), 2'd1), "read after hresetn");
      end
    end
    $display("reads cut by hresetn: %0d of %0d, none wrote", read_cut, read_runs);
    core_busy = 0;
  endtask

  // The staging word is addressed by quarter and kept until hresetn
  task automatic test_staging();
    logic [127:0] program_word [12];
    int commit [12];
    int index [4];
    int log_start;
    int count;
    int words_checked = 0;
    logic [127:0] staged;
    logic [127:0] expected;

    // A lone quarter 2, then a program loaded in quarter order
    log_start = write_log_addr.size();
    index[0] = push_write(17'h01008, 32'h5A5A_0002);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "lone quarter 2");
    if (write_log_addr.size() != log_start) begin
      fail("lone quarter 2 reached the core");
    end
    for (int word = 0; word < 12; word++) begin
      program_word[word] = test_word(word, 4);
      for (int quarter = 0; quarter < 4; quarter++) begin
        index[quarter] = push_write(17'(17'h01000 + 16 * word + 4 * quarter), program_word[word][32 * quarter +: 32]);
      end
      commit[word] = index[3];
    end
    wait_all();
    if (write_log_addr.size() - log_start != 12) begin
      fail($sformatf("program of 12 words took %0d writes", write_log_addr.size() - log_start));
    end
    for (int word = 0; word < 12; word++) begin
      expect_result(commit[word], RESULT_OKAY, "program commit");
      if (log_start + word < write_log_addr.size()) begin
        if (write_log_addr[log_start + word] !== 17'(17'h01000 + 16 * word) || write_log_data[log_start + word] !== program_word[word]) begin
          fail($sformatf("program write %0d went to %h with %h", word, write_log_addr[log_start + word], write_log_data[log_start + word]));
        end
      end
      check_word(17'(17'h01000 + 16 * word), program_word[word], "program after a lone quarter 2");
      words_checked = words_checked + 1;
    end

    // Quarter 3 refused by the core, then repeated alone
    staged = test_word(20, 5);
    preload_word(17'h12340, test_word(20, 0));
    busy_address = 17'h12340;
    log_start = write_log_addr.size();
    for (int quarter = 0; quarter < 4; quarter++) begin
      index[quarter] = push_write(17'(17'h12340 + 4 * quarter), staged[32 * quarter +: 32]);
    end
    wait_all();
    expect_result(index[3], RESULT_ERROR, "commit refused by the core");
    if (write_log_addr.size() != log_start) begin
      fail("refused commit took effect");
    end
    busy_address = 17'h1FFFF;
    index[0] = push_write(17'h1234C, staged[127:96]);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "repeated commit");
    logged_writes(log_start, 17'h12340, staged, "commit repeated after a refusal", count);
    check_word(17'h12340, staged, "commit repeated after a refusal");
    words_checked = words_checked + 1;

    // Quarter 3 while the core is in reset, then repeated alone
    staged = test_word(21, 5);
    preload_word(17'h01400, test_word(21, 0));
    for (int quarter = 0; quarter < 3; quarter++) begin
      index[quarter] = push_write(17'(17'h01400 + 4 * quarter), staged[32 * quarter +: 32]);
    end
    wait_all();
    set_core_reset_pin(1'b0);
    while (core_down !== 1'b1) begin
      hclk_cycles(1);
    end
    log_start = write_log_addr.size();
    index[3] = push_write(17'h0140C, staged[127:96]);
    wait_all();
    expect_result(index[3], RESULT_ERROR, "commit while the core is in reset");
    set_core_reset_pin(1'b1);
    wait_core_up();
    index[0] = push_write(17'h0140C, staged[127:96]);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "repeated commit");
    logged_writes(log_start, 17'h01400, staged, "commit repeated after a core reset", count);
    check_word(17'h01400, staged, "commit repeated after a core reset");
    words_checked = words_checked + 1;

    // Quarter 3 ended by a core reset while the core holds it, then repeated
    staged = test_word(22, 5);
    preload_word(17'h1A000, test_word(22, 0));
    core_busy = 30;
    log_start = write_log_addr.size();
    for (int quarter = 0; quarter < 4; quarter++) begin
      index[quarter] = push_write(17'(17'h1A000 + 4 * quarter), staged[32 * quarter +: 32]);
    end
    @(posedge req_valid);
    @(negedge core_clk);
    set_core_reset_pin(1'b0);
    wait_all();
    expect_result(index[3], RESULT_ERROR, "commit cut by a core reset");
    set_core_reset_pin(1'b1);
    wait_core_up();
    core_busy = 0;
    index[0] = push_write(17'h1A00C, staged[127:96]);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "repeated commit");
    logged_writes(log_start, 17'h1A000, staged, "commit repeated after a cut", count);
    check_word(17'h1A000, staged, "commit repeated after a cut");
    words_checked = words_checked + 1;

    // Quarter 1 of one word and quarter 3 of another commit the other word
    staged = test_word(23, 6);
    write_word(17'h01500, staged);
    preload_word(17'h01600, test_word(24, 0));
    preload_word(17'h14560, test_word(25, 0));
    log_start = write_log_addr.size();
    index[0] = push_write(17'h01604, 32'h6161_0001);
    index[1] = push_write(17'h1456C, 32'h6262_0003);
    wait_all();
    expect_result(index[0], RESULT_OKAY, "quarter 1 of another word");
    expect_result(index[1], RESULT_OKAY, "quarter 3 of a third word");
    expected = {32'h6262_0003, staged[95:64], 32'h6161_0001, staged[31:0]};
    logged_writes(log_start, 17'h14560, expected, "quarter 3 after quarter 1 of another word", count);
    if (count != 1) begin
      fail("quarter 3 after quarter 1 of another word was not performed");
    end
    check_word(17'h14560, expected, "quarter 3 after quarter 1 of another word");
    check_word(17'h01600, test_word(24, 0), "word of the lone quarter 1");
    words_checked = words_checked + 2;

    $display("staging words checked: %0d", words_checked);
  endtask

  function automatic string window_kind_name(input int kind);
    case (kind)
      0: return "register write";
      1: return "START write";
      default: return "quarter-3 commit";
    endcase
  endfunction

  // One write against a core reset. The slave samples its address phase
  // lead_ps after core_rst_n falls (before the fall if lead_ps is negative),
  // and the pin stays low for low_ps. A read of the same location follows,
  // sampled at the fourth hclk edge after the pin rises or later, and must get
  // the value that the write log gives. Kind 3 places no write, so that the
  // read is sampled exactly at the fourth edge.
  task automatic reset_window_access(input int kind, input int serial, input longint lead_ps, input longint low_ps,
                                     output int result, output int effects, output bit late);
    logic [16:0] address;
    logic [16:0] core_address;
    logic [127:0] data;
    logic [127:0] old_word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int index = -1;
    int check;
    int write_start;
    int response_start;
    int address_cycle;
    int rise_cycle;
    int count;
    longint address_edge_ps;
    longint fall_ps;
    longint rise_ps;
    string what;

    case (kind)
      0: begin
        core_address = 17'(17'h00800 + 4 * (serial % 256));
        address = core_address;
        data = {96'd0, 8'hA0, 24'(serial)};
        old_value = csr_store[core_address[11:2]];
        new_value = data[31:0];
      end
      1: begin
        core_address = 17'h00004;
        address = core_address;
        data = 128'd1;
        csr_store[1] = 32'd0;
        old_value = 32'd0;
        new_value = 32'd1;
      end
      3: begin
        core_address = 17'(17'h00C00 + 4 * (serial % 64));
        address = core_address;
        data = 128'd0;
        old_value = csr_store[core_address[11:2]];
        new_value = old_value;
      end
      default: begin
        core_address = serial % 2 == 0 ? {5'h01, 8'(serial), 4'd0} : {1'b1, 12'(serial), 4'd0};
        address = core_address + 17'd12;
        old_word = test_word(serial, 9);
        data = test_word(serial, 10);
        old_value = old_word[127:96];
        new_value = data[127:96];
        preload_word(core_address, old_word);
        for (int quarter = 0; quarter < 3; quarter++) begin
          void'(push_write(core_address + 17'(4 * quarter), data[32 * quarter +: 32]));
        end
        wait_all();
      end
    endcase
    write_start = write_log_addr.size();
    response_start = response_log_addr.size();

    // Queued just after a falling edge, so driven at the next one and
    // sampled one and a half hclk periods from now
    @(negedge hclk);
    #0.1;
    if (kind != 3) begin
      index = push_write(address, kind == 2 ? data[127:96] : data[31:0]);
    end
    address_cycle = int'(hclk_cycle) + 2;
    address_edge_ps = hclk_edge_ps + 4 * hclk_half_ps;
    fall_ps = clear_of_edges(address_edge_ps - lead_ps);
    wait_until_ps(fall_ps);
    core_rst_n = 1'b0;
    rise_ps = clear_of_edges(fall_ps + low_ps);
    wait_until_ps(rise_ps);
    core_rst_n = 1'b1;
    rise_cycle = int'(hclk_cycle);
    hclk_cycles(3);
    check = push_read(address);
    wait_all();
    wait_core_up();
    wait_core_idle();

    if (kind == 3) begin
      what = $sformatf("read of %h after core_rst_n low %.3f ns", core_address, real'(rise_ps - fall_ps) / 1000.0);
      if (queue_address_cycle[check] != rise_cycle + 4) begin
        fail({what, ": not sampled at the fourth hclk edge after the rise"});
      end
      expect_read(check, old_value, what);
      result = queue_result[check];
      effects = 0;
      late = 1'b0;
      return;
    end
    what = $sformatf("%s at %h, core_rst_n low %.3f ns from %.3f ns before the address phase", window_kind_name(kind),
                     core_address, real'(rise_ps - fall_ps) / 1000.0, real'(address_edge_ps - fall_ps) / 1000.0);
    if (queue_address_cycle[index] != address_cycle) begin
      fail({what, ": address phase not at the planned edge"});
    end
    logged_writes(write_start, core_address, data, what, count);
    judge_access(index, core_address, data, write_start, response_start, what, effects, late);
    expect_read(check, effects == 1 ? new_value : old_value, {what, ", read after the reset"});
    result = queue_result[index];
  endtask

  // Writes with the fall of core_rst_n anywhere in the hclk period before
  // their address phase, in 64 steps, and in four steps of the period after
  // it. The pin is held for the shortest time allowed (four core_clk cycles
  // and one hclk period, whichever is longer, plus 0.1 ns) and for five longer
  // times. The same pulses without a write check the read at the fourth hclk
  // edge after the rise.
  task automatic test_reset_window();
    localparam int PHASES = 64;
    localparam int LATE_PHASES = 4;
    longint period_ps;
    longint shortest_ps;
    longint low_ps [6];
    longint lead_ps;
    int serial = 0;
    int okay;
    int errored;
    int errored_before;
    int errored_after;
    int result;
    int effects;
    bit late;

    period_ps = 2 * hclk_half_ps;
    shortest_ps = (8 * core_half_ps > period_ps ? 8 * core_half_ps : period_ps) + 100;
    low_ps[0] = shortest_ps;
    low_ps[1] = shortest_ps + 500;
    low_ps[2] = shortest_ps + 1000;
    low_ps[3] = shortest_ps + 1500;
    low_ps[4] = shortest_ps + 2500;
    low_ps[5] = 2 * period_ps > shortest_ps ? 2 * period_ps : shortest_ps + period_ps;
    core_latency = 2;
    core_busy = 0;

    foreach (low_ps[length]) begin
      for (int kind = 0; kind < 4; kind++) begin
        okay = 0;
        errored = 0;
        errored_before = 0;
        errored_after = 0;
        for (int step = 0; step < PHASES + LATE_PHASES; step++) begin
          if (step < PHASES) begin
            lead_ps = period_ps * (2 * step + 1) / (2 * PHASES);
          end else begin
            lead_ps = -(period_ps * (2 * (step - PHASES) + 1) / (2 * LATE_PHASES));
          end
          serial = serial + 1;
          reset_window_access(kind, serial, lead_ps, low_ps[length], result, effects, late);
          if (result == RESULT_OKAY) begin
            okay = okay + 1;
          end else if (result == RESULT_ERROR) begin
            errored = errored + 1;
            if (effects > 0 && late) begin
              errored_after = errored_after + 1;
            end else if (effects > 0) begin
              errored_before = errored_before + 1;
            end
          end
        end
        if (kind == 3) begin
          $display("reads at the fourth hclk edge after core_rst_n rises, low %.3f ns: okay %0d, error %0d",
                   real'(low_ps[length]) / 1000.0, okay, errored);
        end else begin
          $display("writes with core_rst_n low %.3f ns, %s: okay %0d, error %0d, error carried out before the reset %0d, after it %0d",
                   real'(low_ps[length]) / 1000.0, window_kind_name(kind), okay, errored, errored_before, errored_after);
        end
      end
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (test == "reset_window") begin
      watchdog_cycles = 200000;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      csr_store[i] = 32'(i * 32'h0001_0003);
    end
    hclk_cycles(6);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_core_up();

    case (test)
      "basic": test_basic();
      "host_reset": test_host_reset();
      "core_reset": test_core_reset();
      "read_reset": test_read_reset();
      "write_reset": test_write_reset();
      "staging": test_staging();
      "reset_window": test_reset_window();
      default: fail({"unknown test ", test});
    endcase

    hclk_cycles(4);
    report_counts();
    if (model_fault) begin
      fail("core model saw a malformed or overlapping request");
    end

    // Every run that resets the core must have met the response bound
    if (test == "core_reset" || test == "read_reset" || test == "staging" || test == "reset_window") begin
      $display("FIGURE reset_error_end_edge %0d", reset_error_worst);
      $display("transfers ended ERROR at a core reset: %0d, latest end at hclk edge %0d after the fall, bound edge %0d",
               reset_errors, reset_error_worst, RESET_ERROR_END);
      if (reset_errors == 0) begin
        fail("no transfer ended ERROR at a core reset, so the response bound went unchecked");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    while (hclk_cycle < watchdog_cycles) begin
      @(posedge hclk);
    end
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
