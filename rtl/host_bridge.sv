// Host bridge between hclk and core_clk.
// A four-phase request and acknowledge handshake carries one access at a time,
// with two-flop synchronizers both ways. The request payload is held on the
// hclk side while the request is up, and the response is held on the core side
// while the acknowledge is up. A core reset seen on the hclk side (core_down)
// ends an outstanding access with an error instead of waiting for the core.

module host_bridge (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         host_start,
  input  logic         host_write,
  input  logic         host_wide,
  input  logic [16:0]  host_addr,
  input  logic [127:0] host_wdata,
  output logic         host_busy,
  output logic         host_done,
  output logic         host_error,
  output logic [31:0]  host_rdata,
  output logic         core_down,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst,
  output logic         req_valid,
  output logic         req_write,
  output logic         req_wide,
  output logic [16:0]  req_addr,
  output logic [127:0] req_wdata,
  input  logic         rsp_valid,
  input  logic         rsp_error,
  input  logic [31:0]  rsp_rdata
);

  // hclk cycles that host_busy stays high after hresetn or an abort. A request
  // withdrawn by either can still draw a late acknowledge from the core, which
  // must get through the acknowledge synchronizer before a new request goes up.
  // Four cycles are enough while core_clk runs at least 1.5 times as fast as hclk.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic         request;
  logic         payload_write;
  logic         payload_wide;
  logic [16:0]  payload_addr;
  logic [127:0] payload_wdata;
  logic [2:0]   settle_count;
  logic         acknowledge_host;
  logic         complete;
  logic         abort;

  logic         request_core;
  logic         armed;
  logic         active;
  logic         withdrawn;
  logic         acknowledge;
  logic         accept;
  logic         response_error;
  logic [31:0]  response_rdata;

  // Synchronizers
  // The handshake synchronizers keep running through either reset, so that
  // the first level seen after a reset is the real one and not a reset value.
  bit_sync #(.STAGES(2)) u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_core)
  );

  bit_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_host)
  );

  reset_sync u_core_down_sync (
    .clk      (hclk),
    .rst_n_in (core_rst_n),
    .rst      (core_down)
  );

  // hclk side handshake
  assign complete = request & acknowledge_host;
  assign abort = request & ~acknowledge_host & core_down;
  assign host_busy = request | acknowledge_host | (settle_count != 3'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else begin
      host_done <= complete | abort;

      if (complete) begin
        host_error <= response_error;
      end else begin
        host_error <= abort;
      end

      if (host_start) begin
        request <= 1'b1;
      end else if (complete | abort) begin
        request <= 1'b0;
      end

      if (abort) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
    end
  end

  // Request payload
  always_ff @(posedge hclk) begin
    if (host_start) begin
      payload_write <= host_write;
      payload_wide <= host_wide;
      payload_addr <= host_addr;
      payload_wdata <= host_wdata;
    end
  end

  // Response capture
  always_ff @(posedge hclk) begin
    if (complete) begin
      host_rdata <= response_rdata;
    end
  end

  // core side handshake
  // After a core reset, armed stays low until the request has been seen low,
  // so a request from before the reset is never served twice. A request that
  // goes low while its access is in the core has been withdrawn by hresetn or
  // an abort, and its response raises no acknowledge.
  assign accept = armed & request_core & ~active & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      active <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      armed <= armed | ~request_core;
      req_valid <= accept;
      withdrawn <= active & (withdrawn | ~request_core);

      if (accept) begin
        active <= 1'b1;
      end else if (rsp_valid) begin
        active <= 1'b0;
      end

      if (active & rsp_valid) begin
        acknowledge <= request_core & ~withdrawn;
      end else if (~request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request capture
  always_ff @(posedge core_clk) begin
    if (accept) begin
      req_write <= payload_write;
      req_wide <= payload_wide;
      req_addr <= payload_addr;
      req_wdata <= payload_wdata;
    end
  end

  // Response hold
  // Not reset, because the hclk side may still be sampling it just after a
  // core reset has cleared the acknowledge.
  always_ff @(posedge core_clk) begin
    if (active & rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
