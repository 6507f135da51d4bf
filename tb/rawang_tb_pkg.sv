`timescale 1ns/1ps

// Types and helpers shared by the Rawang-DSP testbench
package rawang_tb_pkg;

  typedef enum {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_EITHER
  } response_t;

  typedef struct {
    bit        write;
    bit [16:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        select;
    bit        idle_before;
    response_t response;
    bit        check_data;
    bit        exact;
    bit [31:0] expect_data;
    bit [31:0] mask;
    int        script_word;
  } host_request_t;

  typedef struct {
    bit        error;
    bit [31:0] rdata;
  } host_result_t;

  // Script operations
  localparam bit [15:0] OP_END           = 16'h0000;
  localparam bit [15:0] OP_WRITE         = 16'h0001;
  localparam bit [15:0] OP_READ          = 16'h0002;
  localparam bit [15:0] OP_WRITE_ERR     = 16'h0003;
  localparam bit [15:0] OP_READ_ERR      = 16'h0004;
  localparam bit [15:0] OP_POLL          = 16'h0005;
  localparam bit [15:0] OP_WAIT          = 16'h0006;
  localparam bit [15:0] OP_WAIT_OUT      = 16'h0007;
  localparam bit [15:0] OP_EXPECT_PERF   = 16'h0008;
  localparam bit [15:0] OP_IDLE_CHECK    = 16'h0009;
  localparam bit [15:0] OP_PERF_IDENTITY = 16'h000A;
  localparam bit [15:0] OP_GATE          = 16'h000B;

  // Register offsets
  localparam bit [31:0] REG_ID         = 32'h00000;
  localparam bit [31:0] REG_CTRL       = 32'h00004;
  localparam bit [31:0] REG_STATUS     = 32'h00008;
  localparam bit [31:0] REG_START_PC   = 32'h0000C;
  localparam bit [31:0] REG_PC         = 32'h00010;
  localparam bit [31:0] REG_IN_BASE    = 32'h00020;
  localparam bit [31:0] REG_IN_LEN     = 32'h00024;
  localparam bit [31:0] REG_IN_HIST    = 32'h00028;
  localparam bit [31:0] REG_IN_COUNT   = 32'h0002C;
  localparam bit [31:0] REG_OUT_BASE   = 32'h00030;
  localparam bit [31:0] REG_OUT_LEN    = 32'h00034;
  localparam bit [31:0] REG_OUT_COUNT  = 32'h00038;
  localparam bit [31:0] REG_PERF_BASE  = 32'h00080;
  localparam bit [31:0] REG_PERF_CLEAR = 32'h0009C;
  localparam bit [31:0] REG_SREG_BASE  = 32'h000C0;
  localparam bit [31:0] CONTROL_BASE   = 32'h01000;
  localparam bit [31:0] SCRATCH_BASE   = 32'h10000;

  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_HALT  = 32'h2;

  localparam bit [31:0] STATUS_RUNNING  = 32'h1;
  localparam bit [31:0] STATUS_HALTED   = 32'h2;
  localparam bit [31:0] STATUS_DRAINED  = 32'h4;
  localparam bit [31:0] STATUS_IN_EMPTY = 32'h8;

  localparam bit [31:0] NO_GATE = 32'hFFFF_FFFF;

  localparam int PERF_COUNT = 7;

  function automatic string register_name(bit [31:0] addr);
    case (addr)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_START_PC:   return "START_PC";
      REG_PC:         return "PC";
      REG_IN_BASE:    return "IN_BASE";
      REG_IN_LEN:     return "IN_LEN";
      REG_IN_HIST:    return "IN_HIST";
      REG_IN_COUNT:   return "IN_COUNT";
      REG_OUT_BASE:   return "OUT_BASE";
      REG_OUT_LEN:    return "OUT_LEN";
      REG_OUT_COUNT:  return "OUT_COUNT";
      32'h00080:      return "PERF_CYCLES";
      32'h00084:      return "PERF_SIMD";
      32'h00088:      return "PERF_WORDS";
      32'h0008C:      return "PERF_STALL_VWR";
      32'h00090:      return "PERF_STALL_SPLIT";
      32'h00094:      return "PERF_STALL_IN";
      32'h00098:      return "PERF_STALL_OUT";
      REG_PERF_CLEAR: return "PERF_CLEAR";
      default: ;
    endcase
    if (addr >= 32'h00040 && addr < 32'h00080) begin
      string fields[4] = '{"AGU_BASE", "AGU_STRIDE", "AGU_LEN", "AGU_OFFSET"};
      return $sformatf("%s[%0d]", fields[addr[3:2]], addr[5:4]);
    end
    if (addr >= REG_SREG_BASE && addr < 32'h00100)
      return $sformatf("SREG[%0d]", addr[5:2]);
    if (addr >= CONTROL_BASE && addr < 32'h02000)
      return $sformatf("control word %0d quarter %0d", addr[11:4], addr[3:2]);
    if (addr >= SCRATCH_BASE)
      return $sformatf("scratchpad row %0d word %0d quarter %0d", addr[15:6], addr[5:4], addr[3:2]);
    if (addr < CONTROL_BASE)
      return "unlisted register";
    return "unmapped";
  endfunction

  function automatic string describe(bit write, bit [31:0] addr);
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    return $sformatf("%s 0x%05h (%s)", kind, addr, register_name(addr));
  endfunction

  function automatic string response_name(bit error);
    string name;

    name = "OKAY";
    if (error)
      name = "ERROR";
    return name;
  endfunction

  // The caller is parked after $finish, which ends the run only at the end of the time step
  task automatic bench_fail(string message);
    $display("%t ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (0);
  endtask

endpackage
