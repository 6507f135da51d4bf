// Scratchpad bank arbiter.
// Every cycle the scratchpad takes at most one row read and one row write, in
// different banks. Grants are combinational from registered requests, in the
// order sequencer, input stream, output stream, host, and the sequencer always
// wins. The read's bank and consumer are carried along the read path so that
// the row register and its consumer capture at the right cycles.

module bank_arbiter (
  input  logic            clk,
  input  logic            rst,

  input  logic            rt_valid,
  input  logic            rt_store,
  input  logic [1:0]      rt_vwr,
  input  logic [9:0]      rt_row,

  input  logic            sin_req,
  input  logic [9:0]      sin_row,
  output logic            sin_grant,

  input  logic            sout_req,
  input  logic [9:0]      sout_row,
  output logic            sout_grant,
  output logic            sout_loaded,

  input  logic            host_req,
  input  logic            host_we,
  input  logic [9:0]      host_row,
  input  logic [1:0]      host_word,
  output logic            host_grant,
  output logic            host_rvalid,

  output logic [3:0]      bank_ce,
  output logic [3:0]      bank_we,
  output logic [3:0][7:0] bank_addr,
  output logic [3:0]      slice_write,
  output logic [1:0]      wdata_sel,
  output logic [1:0]      store_vwr,
  output logic [1:0]      read_bank,
  output logic            row_capture,
  output logic            vwr_load,
  output logic [1:0]      vwr_load_sel
);

  logic       rt_read;
  logic       rt_write;
  logic [3:0] rt_banks;
  logic [3:0] sin_banks;
  logic [3:0] sout_banks;
  logic [3:0] host_banks;

  logic       host_read_grant;
  logic       host_write_grant;
  logic [3:0] read_banks;
  logic [3:0] write_banks;

  logic       load_1;
  logic       sout_1;
  logic       host_read_1;
  logic [1:0] load_vwr_1;

  // Requests
  assign rt_read = rt_valid & ~rt_store;
  assign rt_write = rt_valid & rt_store;

  always_comb begin
    rt_banks = '0;
    sin_banks = '0;
    sout_banks = '0;
    host_banks = '0;
    rt_banks[rt_row[1:0]] = 1'b1;
    sin_banks[sin_row[1:0]] = 1'b1;
    sout_banks[sout_row[1:0]] = 1'b1;
    host_banks[host_row[1:0]] = 1'b1;
  end

  // Grants
  // A pending input-stream write keeps the host off the write port even when it
  // loses on its bank. The write-data select then depends on registered
  // requests only, which keeps the grant logic out of the write-data path.
  assign sin_grant = sin_req & ~rt_write & ~(rt_read & |(rt_banks & sin_banks));

  assign sout_grant = sout_req & ~rt_read
                    & ~(rt_write & |(rt_banks & sout_banks))
                    & ~(sin_grant & |(sin_banks & sout_banks));

  assign host_write_grant = host_req & host_we & ~rt_write & ~sin_req
                          & ~(rt_read & |(rt_banks & host_banks))
                          & ~(sout_grant & |(sout_banks & host_banks));

  assign host_read_grant = host_req & ~host_we & ~rt_read & ~sout_grant
                         & ~(rt_write & |(rt_banks & host_banks))
                         & ~(sin_grant & |(sin_banks & host_banks));

  assign host_grant = host_read_grant | host_write_grant;

  // Banks
  assign read_banks = ({4{rt_read}} & rt_banks)
                    | ({4{sout_grant}} & sout_banks)
                    | ({4{host_read_grant}} & host_banks);

  assign write_banks = ({4{rt_write}} & rt_banks)
                     | ({4{sin_grant}} & sin_banks)
                     | ({4{host_write_grant}} & host_banks);

  assign bank_ce = read_banks | write_banks;
  assign bank_we = write_banks;

  // The sequencer owns its bank outright, the streams own theirs when granted,
  // and the host address is the default because an unused bank has ce low.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (rt_valid && rt_banks[b]) begin
        bank_addr[b] = rt_row[9:2];
      end else if (sin_grant && sin_banks[b]) begin
        bank_addr[b] = sin_row[9:2];
      end else if (sout_grant && sout_banks[b]) begin
        bank_addr[b] = sout_row[9:2];
      end else begin
        bank_addr[b] = host_row[9:2];
      end
    end
  end

  // Write data
  always_comb begin
    if (rt_write) begin
      wdata_sel = 2'd0;
    end else if (sin_req) begin
      wdata_sel = 2'd1;
    end else begin
      wdata_sel = 2'd2;
    end
  end

  assign store_vwr = rt_vwr;

  // Only a host write can be the write of a cycle without a sequencer store or
  // an input-stream request, so the slice mask needs no grant.
  always_comb begin
    slice_write = 4'b1111;
    if (!rt_write && !sin_req && host_req && host_we) begin
      slice_write = 4'b0000;
      slice_write[host_word] = 1'b1;
    end
  end

  // Read path, one and two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      row_capture <= 1'b0;
      load_1 <= 1'b0;
      sout_1 <= 1'b0;
      host_read_1 <= 1'b0;
      vwr_load <= 1'b0;
      sout_loaded <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      row_capture <= rt_read | sout_grant | host_read_grant;
      load_1 <= rt_read;
      sout_1 <= sout_grant;
      host_read_1 <= host_read_grant;
      vwr_load <= load_1;
      sout_loaded <= sout_1;
      host_rvalid <= host_read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= '0;
      load_vwr_1 <= '0;
      vwr_load_sel <= '0;
    end else begin
      if (rt_read) begin
        read_bank <= rt_row[1:0];
      end else if (sout_grant) begin
        read_bank <= sout_row[1:0];
      end else begin
        read_bank <= host_row[1:0];
      end
      load_vwr_1 <= rt_vwr;
      vwr_load_sel <= load_vwr_1;
    end
  end

endmodule
