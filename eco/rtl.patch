diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-20 13:49:21.782529256 +0000
+++ b/rtl/csr.sv	2026-12-20 16:16:18.377504317 +0000
@@ -16,7 +16,7 @@
   input  logic [127:0]      req_wdata,
   output logic              rsp_valid,
   output logic              rsp_error,
-  output logic [31:0]       rsp_rdata,
+  output logic [31:0]       rsp_data,
 
   output logic              seq_start,
   output logic              seq_resume,
@@ -34,6 +34,9 @@
   input  logic              perf_stall_in,
   input  logic              perf_stall_out,
 
+  input  logic [LANES-1:0]  sat_clamped,
+  input  logic [LANES-1:0]  sat_accumulated,
+
   output logic [9:0]        in_base,
   output logic [10:0]       in_len,
   output logic [10:0]       in_hist,
@@ -96,6 +99,8 @@
   localparam logic [5:0] OUT_LEN = 6'h0D;
   localparam logic [5:0] OUT_COUNT = 6'h0E;
   localparam logic [5:0] PERF_CLEAR = 6'h27;
+  localparam logic [5:0] SAT_FLAGS = 6'h28;
+  localparam logic [7:0] REVISION = 8'h02;
 
   state_t           state;
   logic             in_cstore;
@@ -114,6 +119,12 @@
   logic             perf_clear;
   logic [6:0][31:0] perf_count;
   logic [6:0]       perf_event;
+  logic [LANES-1:0] clamp_flags;
+  logic [LANES-1:0] acc_flags;
+  logic [15:0]      sat_clear;
+  logic [31:0]      rsp_rdata;
+  logic [15:0]      sat_response;
+  logic             id_response;
 
   // Request decode
   assign in_registers = (req_addr[16:12] == 5'h00);
@@ -265,6 +276,27 @@
     end
   end
 
+  // Saturation flags
+  // A setting event wins over a clear in the same cycle, so no event is lost.
+  always_comb begin
+    sat_clear = 16'd0;
+    if (start_effective) begin
+      sat_clear = 16'hffff;
+    end else if (register_write && req_addr[11:8] == 4'h0 && index == SAT_FLAGS) begin
+      sat_clear = req_wdata[15:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clamp_flags <= '0;
+      acc_flags <= '0;
+    end else begin
+      clamp_flags <= (clamp_flags & ~sat_clear[LANES-1:0]) | sat_clamped;
+      acc_flags <= (acc_flags & ~sat_clear[8 +: LANES]) | sat_accumulated;
+    end
+  end
+
   // Memory access sequence
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -330,6 +362,23 @@
     end
   end
 
+  // Saturation flags and revision in the response
+  // Both are merged behind the response register, so that the read multiplexer of
+  // release 1.0 stays as it was. That register reads 0 at SAT_FLAGS and the old
+  // revision, 0x01, at ID.
+  always_ff @(posedge clk) begin
+    if (state == IDLE && req_valid && in_registers && !req_write) begin
+      sat_response <= (req_addr[11:8] == 4'h0 && index == SAT_FLAGS) ? {8'(acc_flags), 8'(clamp_flags)} : 16'd0;
+      id_response <= req_addr[11:8] == 4'h0 && index == ID;
+    end else if (state == CS_DATA || (state == SP_READ && sp_host_rvalid) || (state == IDLE && req_valid)) begin
+      sat_response <= 16'd0;
+      id_response <= 1'b0;
+    end
+  end
+
+  assign rsp_data = {rsp_rdata[31:16], id_response ? REVISION : rsp_rdata[15:8], rsp_rdata[7:0]}
+                  | {16'd0, sat_response};
+
   // Memory ports
   // A memory write always carries the whole 128-bit staging word.
   assign cs_host_en = (state == CS_ACCESS);
diff -ruN a/rtl/mac_lane.sv b/rtl/mac_lane.sv
--- a/rtl/mac_lane.sv	2026-12-20 13:49:21.782723252 +0000
+++ b/rtl/mac_lane.sv	2026-12-20 13:49:22.039762984 +0000
@@ -20,7 +20,9 @@
   input  logic [4:0]  shift,
   input  logic        round,
   input  logic        saturate,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        acc_saturated,
+  output logic        clamped
 );
 
   // Booth partial products
@@ -97,14 +99,16 @@
   logic [39:0] acc_read;
   logic [40:0] acc_base;
   logic [40:0] acc_total;
+  logic        acc_overflow;
   logic [39:0] acc_next;
 
   assign acc_read  = ac_select ? acc_one : acc_zero;
   assign acc_base  = ac_clear ? '0 : {acc_read[39], acc_read};
   assign acc_total = acc_base + {{9{product[31]}}, product};
+  assign acc_overflow = acc_total[40] != acc_total[39];
 
   always_comb begin
-    if (acc_total[40] != acc_total[39]) begin
+    if (acc_overflow) begin
       acc_next = {acc_total[40], {39{!acc_total[40]}}};
     end else begin
       acc_next = acc_total[39:0];
@@ -221,4 +225,15 @@
     end
   end
 
+  // Saturation events, one cycle after the accumulate and with the result
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      acc_saturated <= 1'b0;
+      clamped <= 1'b0;
+    end else begin
+      acc_saturated <= ac_accumulate && acc_overflow;
+      clamped <= rs_saturate && (over_high || over_low);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rawang_dsp.sv b/rtl/rawang_dsp.sv
--- a/rtl/rawang_dsp.sv	2026-12-20 13:49:21.782814128 +0000
+++ b/rtl/rawang_dsp.sv	2026-12-20 16:16:18.378434253 +0000
@@ -141,6 +141,8 @@
   logic              perf_stall_vwr;
   logic              perf_stall_in;
   logic              perf_stall_out;
+  logic [LANES-1:0]  sat_clamped;
+  logic [LANES-1:0]  sat_accumulated;
 
   logic [9:0]        in_base;
   logic [10:0]       in_len;
@@ -192,7 +194,7 @@
     .req_wdata       (req_wdata),
     .rsp_valid       (rsp_valid),
     .rsp_error       (rsp_error),
-    .rsp_rdata       (rsp_rdata),
+    .rsp_data        (rsp_rdata),
     .seq_start       (seq_start),
     .seq_resume      (seq_resume),
     .seq_step        (seq_step),
@@ -207,6 +209,8 @@
     .perf_stall_vwr  (perf_stall_vwr),
     .perf_stall_in   (perf_stall_in),
     .perf_stall_out  (perf_stall_out),
+    .sat_clamped     (sat_clamped),
+    .sat_accumulated (sat_accumulated),
     .in_base         (in_base),
     .in_len          (in_len),
     .in_hist         (in_hist),
@@ -597,7 +601,9 @@
     .res_vwr   (res_vwr),
     .res_word  (res_word),
     .res_mask  (res_mask),
-    .res_data  (res_data)
+    .res_data  (res_data),
+    .acc_saturated (sat_accumulated),
+    .clamped       (sat_clamped)
   );
 
 endmodule
diff -ruN a/rtl/simd_datapath.sv b/rtl/simd_datapath.sv
--- a/rtl/simd_datapath.sv	2026-12-20 13:49:21.783057816 +0000
+++ b/rtl/simd_datapath.sv	2026-12-20 13:49:22.042206890 +0000
@@ -26,7 +26,9 @@
   output logic [1:0]             res_vwr,
   output logic [1:0]             res_word,
   output logic [7:0]             res_mask,
-  output logic [127:0]           res_data
+  output logic [127:0]           res_data,
+  output logic [LANES-1:0]       acc_saturated,
+  output logic [LANES-1:0]       clamped
 );
 
   localparam logic [1:0] OP_NOP = 2'd0;
@@ -177,6 +179,7 @@
 
   // Lanes
   logic [LANES-1:0][15:0] result;
+  logic [LANES-1:0]       lane_clamped;
 
   for (genvar L = 0; L < LANES; L++) begin : g_lane
     logic [15:0] x;
@@ -211,10 +214,15 @@
       .shift         (ac_shift),
       .round         (ac_round),
       .saturate      (ac_sat),
-      .result        (result[L])
+      .result        (result[L]),
+      .acc_saturated (acc_saturated[L]),
+      .clamped       (lane_clamped[L])
     );
   end
 
+  // A clamp counts only when the word writes its result back
+  assign clamped = res_valid ? lane_clamped : '0;
+
   // With 4 lanes the result is repeated in both halves and the mask picks one
   if (LANES == 8) begin : g_word
     assign res_data = result;
