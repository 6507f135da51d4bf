// AHB-Lite slave for the 128 KB host window.
// The address phase is decoded and registered, and every response output comes
// straight from a flop. Control-store and scratchpad writes to quarters 0 to 2
// only fill the staging word, and a write to quarter 3 sends the whole word to
// the core. Every other legal access goes through host_bridge as one narrow
// request, and is answered with ERROR at once while the core is in reset.

module ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [16:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         host_start,
  output logic         host_write,
  output logic         host_wide,
  output logic [16:0]  host_addr,
  output logic [127:0] host_wdata,
  input  logic         host_busy,
  input  logic         host_done,
  input  logic         host_error,
  input  logic [31:0]  host_rdata,
  input  logic         core_down
);

  typedef enum logic [2:0] {
    IDLE,
    STAGE,
    ERROR_FIRST,
    ERROR_LAST,
    START,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  state_t      next_state;
  state_t      address_state;
  logic        transfer;
  logic        word_access;
  logic        in_csr;
  logic        in_memory;
  logic        staged;
  logic [16:0] address;
  logic        write;
  logic        wide;
  logic [95:0] staging;

  // Address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign in_csr = (haddr[16:12] == 5'h00);
  assign in_memory = (haddr[16:12] == 5'h01) | haddr[16];
  assign staged = in_memory & hwrite & (haddr[3:2] != 2'b11);

  always_comb begin
    if (!transfer) begin
      address_state = IDLE;
    end else if (!word_access || !(in_csr || in_memory)) begin
      address_state = ERROR_FIRST;
    end else if (staged) begin
      address_state = STAGE;
    end else if (core_down) begin
      address_state = ERROR_FIRST;
    end else begin
      address_state = START;
    end
  end

  // Data phase
  always_comb begin
    next_state = state;
    case (state)
      ERROR_FIRST: begin
        next_state = ERROR_LAST;
      end
      START: begin
        if (core_down) begin
          next_state = ERROR_FIRST;
        end else if (!host_busy) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (host_done && host_error) begin
          next_state = ERROR_FIRST;
        end else if (host_done) begin
          next_state = DONE;
        end
      end
      default: begin
        next_state = address_state;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      state <= next_state;
      hreadyout <= (next_state == IDLE) || (next_state == STAGE) || (next_state == ERROR_LAST) || (next_state == DONE);
      hresp <= (next_state == ERROR_FIRST) || (next_state == ERROR_LAST);
      if ((state == WAIT) && host_done && !host_error && !write) begin
        hrdata <= host_rdata;
      end else begin
        hrdata <= 32'd0;
      end
    end
  end

  // Address phase registers
  always_ff @(posedge hclk) begin
    if (transfer && hreadyout) begin
      address <= haddr;
      write <= hwrite;
      wide <= in_memory & hwrite;
    end
  end

  // Staging word, quarters 0 to 2
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staging <= 96'd0;
    end else if (state == STAGE) begin
      case (address[3:2])
        2'd0: staging[31:0] <= hwdata;
        2'd1: staging[63:32] <= hwdata;
        default: staging[95:64] <= hwdata;
      endcase
    end
  end

  // Request toward the bridge
  assign host_start = (state == START) & ~host_busy & ~core_down;
  assign host_write = write;
  assign host_wide = wide;
  assign host_addr = wide ? {address[16:4], 4'd0} : address;
  assign host_wdata = wide ? {hwdata, staging} : {96'd0, hwdata};

endmodule
