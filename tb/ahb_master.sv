`timescale 1ns/1ps

// AHB-Lite master with response checks, single NONSEQ transfers
module ahb_master
  import rawang_tb_pkg::*;
#(
  parameter real DRIVE_DELAY_NS = 0.4,
  parameter int  MAX_WAIT_CYCLES = 20000
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [16:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  host_request_t queue[$];
  int            queue_tag[$];
  host_result_t  results[int];
  int            submitted;
  int            completed;

  host_request_t address_request;
  int            address_tag;
  bit            address_active;
  host_request_t data_request;
  int            data_tag;
  bit            data_active;
  bit            idle_inserted;
  int            wait_cycles;
  int            reset_edges;

  // Shadow of the staging word and of the control words written through it
  bit [31:0]     staging[3];
  bit [127:0]    control_shadow[int];

  int            okay_count;
  int            error_count;

  initial begin
    submitted = 0;
    completed = 0;
    address_active = 0;
    data_active = 0;
    idle_inserted = 0;
    wait_cycles = 0;
    reset_edges = 0;
    okay_count = 0;
    error_count = 0;
    staging = '{default: 0};
    drive_idle();
    hwdata = 0;
  end

  function automatic int submit(host_request_t request);
    queue.push_back(request);
    queue_tag.push_back(submitted);
    submitted++;
    return submitted - 1;
  endfunction

  task automatic wait_done(int tag, output host_result_t result);
    wait (completed > tag);
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic drain();
    wait (completed == submitted);
  endtask

  // True while the access is in its data phase
  function automatic bit in_data_phase(int tag);
    return data_active && data_tag == tag;
  endfunction

  task automatic drive_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
    haddr = 0;
    hwrite = 0;
    hsize = 3'd2;
  endtask

  function automatic bit is_memory(bit [31:0] addr);
    return (addr >= CONTROL_BASE && addr < 32'h0000_2000) || addr >= SCRATCH_BASE;
  endfunction

  function automatic bit is_control(bit [31:0] addr);
    return addr >= CONTROL_BASE && addr < 32'h0000_2000;
  endfunction

  // Staging and control-store shadow
  task automatic track_write(host_request_t request, bit error);
    int word;

    if (!request.write || !request.select || request.size != 3'd2 || request.addr[1:0] != 0)
      return;
    if (!is_memory(32'(request.addr)))
      return;
    if (request.addr[3:2] != 2'd3) begin
      if (!error)
        staging[request.addr[3:2]] = request.wdata;
      return;
    end
    if (!is_control(32'(request.addr)))
      return;
    word = int'(request.addr[11:4]);
    if (!error)
      control_shadow[word] = {request.wdata, staging[2], staging[1], staging[0]};
  endtask

  task automatic complete(bit error, bit [31:0] rdata);
    host_result_t result;
    string        what;

    what = describe(data_request.write, 32'(data_request.addr));
    if (data_request.script_word >= 0)
      what = $sformatf("host.hex word %0d, %s", data_request.script_word, what);

    case (data_request.response)
      RESPONSE_OKAY:
        if (error)
          bench_fail($sformatf("%s: expected OKAY, seen ERROR", what));
      RESPONSE_ERROR:
        if (!error)
          bench_fail($sformatf("%s: expected ERROR, seen OKAY (hrdata 0x%08h)", what, rdata));
      default: ;
    endcase

    if (!error && !data_request.write && data_request.check_data) begin
      if (data_request.exact && rdata != data_request.expect_data)
        bench_fail($sformatf("%s: expected 0x%08h (%0d), seen 0x%08h (%0d)",
                             what, data_request.expect_data, data_request.expect_data, rdata, rdata));
      if (!data_request.exact && (rdata & data_request.mask) != (data_request.expect_data & data_request.mask))
        bench_fail($sformatf("%s: expected 0x%08h under mask 0x%08h, seen 0x%08h",
                             what, data_request.expect_data, data_request.mask, rdata));
    end

    if (error)
      error_count++;
    else
      okay_count++;
    track_write(data_request, error);

    result.error = error;
    result.rdata = rdata;
    results[data_tag] = result;
    completed++;
  endtask

  task automatic abandon(int tag);
    host_result_t result;

    result.error = 0;
    result.rdata = 0;
    results[tag] = result;
    completed++;
  endtask

  // Bus driver
  initial begin
    forever begin
      @(posedge hclk);

      if (!hresetn) begin
        if (data_active)
          abandon(data_tag);
        if (address_active)
          abandon(address_tag);
        data_active = 0;
        address_active = 0;
        idle_inserted = 0;
        wait_cycles = 0;
        staging = '{default: 0};
        // The slave is reset on the first edge, so its outputs are judged from the second
        if (reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
          bench_fail($sformatf("hresetn low: expected hreadyout 1 and hresp OKAY, seen hreadyout %0d hresp %0d",
                               hreadyout, hresp));
        reset_edges++;
      end
      else begin
        reset_edges = 0;
        if (!data_active && (hreadyout !== 1'b1 || hresp !== 1'b0))
          bench_fail($sformatf("no transfer in data phase: expected hreadyout 1 and OKAY, seen hreadyout %0d hresp %0d",
                               hreadyout, hresp));
        if (hreadyout) begin
          if (data_active)
            complete(hresp, hrdata);
          data_active = address_active;
          data_request = address_request;
          data_tag = address_tag;
          address_active = 0;
          wait_cycles = 0;
        end
        else begin
          wait_cycles++;
          if (wait_cycles > MAX_WAIT_CYCLES)
            bench_fail($sformatf("%s: hreadyout low for %0d hclk cycles",
                                 describe(data_request.write, 32'(data_request.addr)), wait_cycles));
        end
      end

      #(DRIVE_DELAY_NS);

      if (!hresetn) begin
        drive_idle();
        continue;
      end

      if (!address_active && queue.size() > 0) begin
        if (queue[0].idle_before && !idle_inserted) begin
          idle_inserted = 1;
        end
        else begin
          address_request = queue.pop_front();
          address_tag = queue_tag.pop_front();
          address_active = 1;
          idle_inserted = 0;
        end
      end

      if (address_active) begin
        hsel = address_request.select;
        htrans = TRANS_NONSEQ;
        haddr = address_request.addr;
        hwrite = address_request.write;
        hsize = address_request.size;
      end
      else begin
        drive_idle();
      end

      if (data_active && data_request.write)
        hwdata = data_request.wdata;
    end
  end

  // Response protocol
  property error_second_cycle;
    @(posedge hclk) disable iff (!hresetn)
      (hresp && !hreadyout) |=> (hresp && hreadyout);
  endproperty

  property error_first_cycle;
    @(posedge hclk) disable iff (!hresetn)
      (hresp && hreadyout) |-> $past(hresp && !hreadyout);
  endproperty

  assert property (error_second_cycle)
    else bench_fail($sformatf("ERROR response: expected hresp 1 with hreadyout 1 in the second cycle, seen hresp %0d hreadyout %0d",
                              hresp, hreadyout));

  assert property (error_first_cycle)
    else bench_fail("ERROR response: expected a first cycle with hreadyout 0, seen ERROR completing in one cycle");

endmodule
