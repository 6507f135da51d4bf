// Control store, 256 words of 128 bits in two macros, shared by fetch and host

module control_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         fetch_en,
  input  logic [7:0]   fetch_addr,
  output logic [127:0] fetch_data,
  input  logic         host_en,
  input  logic         host_we,
  input  logic [7:0]   host_addr,
  input  logic [127:0] host_wdata,
  output logic [127:0] host_rdata
);

  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] read_data;

  // The host uses the macros only while the sequencer is halted, so it simply wins.
  assign enable = fetch_en | host_en;
  assign write = host_en & host_we & ~rst;
  assign address = host_en ? host_addr : fetch_addr;

  cstore_ram u_cstore_ram_lo (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (host_wdata[63:0]),
    .rdata (read_data[63:0])
  );

  cstore_ram u_cstore_ram_hi (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (host_wdata[127:64]),
    .rdata (read_data[127:64])
  );

  assign fetch_data = read_data;
  assign host_rdata = read_data;

endmodule
