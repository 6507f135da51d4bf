// Rawang-DSP cluster top level.
// The sequencer issues one control word a cycle into two pipelines: the row
// transfer between the scratchpad banks and the VWRs, which live in the four
// word slices, and the SIMD operation through operand selection and the lanes.
// Stream and host ports are registered at the block edge.

module rawang_dsp #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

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

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Lanes come in I/Q pairs and must divide the 128-bit word evenly
  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 8 or 4");
  end

  // Chains are stitched after placement and drive these ports from then on
  assign scan_out = '0;

  // Core reset
  logic core_rst;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // Host side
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

  ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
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

  logic         req_valid;
  logic         req_write;
  logic         req_wide;
  logic [16:0]  req_addr;
  logic [127:0] req_wdata;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;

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

  // Registers and host memory access
  logic              seq_start;
  logic              seq_resume;
  logic              seq_step;
  logic              seq_halt;
  logic [7:0]        start_pc;
  logic              running;
  logic              drained;
  logic [7:0]        pc;

  logic              perf_word;
  logic              perf_simd;
  logic              perf_split;
  logic              perf_stall_vwr;
  logic              perf_stall_in;
  logic              perf_stall_out;

  logic [9:0]        in_base;
  logic [10:0]       in_len;
  logic [10:0]       in_hist;
  logic              in_restart;
  logic [10:0]       in_count;
  logic              in_empty;
  logic [9:0]        out_base;
  logic [10:0]       out_len;
  logic              out_restart;
  logic [10:0]       out_count;
  logic              out_full;

  logic [3:0][9:0]   agu_base;
  logic [3:0][9:0]   agu_stride;
  logic [3:0][10:0]  agu_len;
  logic [3:0]        agu_host_set;
  logic [9:0]        agu_host_value;
  logic [3:0][9:0]   agu_offset;
  logic [3:0][9:0]   agu_row;

  logic [15:0][15:0] sreg;
  logic              sreg_host_we;
  logic [3:0]        sreg_host_index;
  logic [15:0]       sreg_host_wdata;

  logic              cs_host_en;
  logic              cs_host_we;
  logic [7:0]        cs_host_addr;
  logic [127:0]      cs_host_wdata;
  logic [127:0]      cs_host_rdata;

  logic              sp_host_req;
  logic              sp_host_we;
  logic [9:0]        sp_host_row;
  logic [1:0]        sp_host_word;
  logic [127:0]      sp_host_wdata;
  logic              sp_host_grant;
  logic              sp_host_rvalid;
  logic [3:0][127:0] slice_row_data;

  csr #(.LANES(LANES)) u_csr (
    .clk             (core_clk),
    .rst             (core_rst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_wide        (req_wide),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .seq_start       (seq_start),
    .seq_resume      (seq_resume),
    .seq_step        (seq_step),
    .seq_halt        (seq_halt),
    .start_pc        (start_pc),
    .running         (running),
    .drained         (drained),
    .pc              (pc),
    .perf_word       (perf_word),
    .perf_simd       (perf_simd),
    .perf_split      (perf_split),
    .perf_stall_vwr  (perf_stall_vwr),
    .perf_stall_in   (perf_stall_in),
    .perf_stall_out  (perf_stall_out),
    .in_base         (in_base),
    .in_len          (in_len),
    .in_hist         (in_hist),
    .in_restart      (in_restart),
    .in_count        (in_count),
    .in_empty        (in_empty),
    .out_base        (out_base),
    .out_len         (out_len),
    .out_restart     (out_restart),
    .out_count       (out_count),
    .out_full        (out_full),
    .agu_base        (agu_base),
    .agu_stride      (agu_stride),
    .agu_len         (agu_len),
    .agu_host_set    (agu_host_set),
    .agu_host_value  (agu_host_value),
    .agu_offset      (agu_offset),
    .sreg            (sreg),
    .sreg_host_we    (sreg_host_we),
    .sreg_host_index (sreg_host_index),
    .sreg_host_wdata (sreg_host_wdata),
    .cs_host_en      (cs_host_en),
    .cs_host_we      (cs_host_we),
    .cs_host_addr    (cs_host_addr),
    .cs_host_wdata   (cs_host_wdata),
    .cs_host_rdata   (cs_host_rdata),
    .sp_host_req     (sp_host_req),
    .sp_host_we      (sp_host_we),
    .sp_host_row     (sp_host_row),
    .sp_host_word    (sp_host_word),
    .sp_host_wdata   (sp_host_wdata),
    .sp_host_grant   (sp_host_grant),
    .sp_host_rvalid  (sp_host_rvalid),
    .sp_row_data     (slice_row_data)
  );

  // Control store
  logic         cs_fetch_en;
  logic [7:0]   cs_fetch_addr;
  logic [127:0] cs_fetch_data;

  control_store u_control_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .fetch_en    (cs_fetch_en),
    .fetch_addr  (cs_fetch_addr),
    .fetch_data  (cs_fetch_data),
    .host_en     (cs_host_en),
    .host_we     (cs_host_we),
    .host_addr   (cs_host_addr),
    .host_wdata  (cs_host_wdata),
    .host_rdata  (cs_host_rdata)
  );

  // Sequencer, interlocks, scalar registers, address generators
  logic        sreg_seq_we;
  logic [3:0]  sreg_seq_index;
  logic [15:0] sreg_seq_wdata;
  logic [3:0]  agu_step;
  logic [3:0]  agu_seq_set;
  logic [9:0]  agu_seq_value;
  logic        in_pop;
  logic [9:0]  in_row;
  logic        out_push;
  logic [9:0]  out_row;

  logic [3:0]  hz_read;
  logic        hz_load;
  logic [1:0]  hz_load_vwr;
  logic        hz_wb;
  logic [1:0]  hz_wb_vwr;
  logic        hz_issue;
  logic        hz_stall;

  logic        rt_valid;
  logic        rt_store;
  logic [1:0]  rt_vwr;
  logic [9:0]  rt_row;

  logic        op_a_load;
  logic [3:0]  op_a_addr;
  logic        op_b_load;
  logic [3:0]  op_b_addr;
  logic        op_b_bcast;
  logic [2:0]  op_b_lane;
  logic [2:0]  op_a_offset;
  logic        op_valid;
  logic [1:0]  op_code;
  logic        op_wb;
  logic        op_acc;
  logic [1:0]  op_iq;
  logic        op_half;
  logic [3:0]  op_d_addr;
  logic [4:0]  op_shift;
  logic        op_round;
  logic        op_sat;

  sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (seq_start),
    .resume         (seq_resume),
    .step           (seq_step),
    .halt           (seq_halt),
    .start_pc       (start_pc),
    .running        (running),
    .drained        (drained),
    .pc             (pc),
    .fetch_en       (cs_fetch_en),
    .fetch_addr     (cs_fetch_addr),
    .fetch_data     (cs_fetch_data),
    .sreg           (sreg),
    .sreg_we        (sreg_seq_we),
    .sreg_index     (sreg_seq_index),
    .sreg_wdata     (sreg_seq_wdata),
    .agu_row        (agu_row),
    .agu_step       (agu_step),
    .agu_set        (agu_seq_set),
    .agu_value      (agu_seq_value),
    .in_pop         (in_pop),
    .in_row         (in_row),
    .in_empty       (in_empty),
    .out_push       (out_push),
    .out_row        (out_row),
    .out_full       (out_full),
    .hz_read        (hz_read),
    .hz_load        (hz_load),
    .hz_load_vwr    (hz_load_vwr),
    .hz_wb          (hz_wb),
    .hz_wb_vwr      (hz_wb_vwr),
    .hz_issue       (hz_issue),
    .hz_stall       (hz_stall),
    .rt_valid       (rt_valid),
    .rt_store       (rt_store),
    .rt_vwr         (rt_vwr),
    .rt_row         (rt_row),
    .op_a_load      (op_a_load),
    .op_a_addr      (op_a_addr),
    .op_b_load      (op_b_load),
    .op_b_addr      (op_b_addr),
    .op_b_bcast     (op_b_bcast),
    .op_b_lane      (op_b_lane),
    .op_a_offset    (op_a_offset),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_wb          (op_wb),
    .op_acc         (op_acc),
    .op_iq          (op_iq),
    .op_half        (op_half),
    .op_d_addr      (op_d_addr),
    .op_shift       (op_shift),
    .op_round       (op_round),
    .op_sat         (op_sat),
    .perf_word      (perf_word),
    .perf_simd      (perf_simd),
    .perf_split     (perf_split),
    .perf_stall_vwr (perf_stall_vwr),
    .perf_stall_in  (perf_stall_in),
    .perf_stall_out (perf_stall_out)
  );

  hazard u_hazard (
    .clk      (core_clk),
    .rst      (core_rst),
    .read     (hz_read),
    .load     (hz_load),
    .load_vwr (hz_load_vwr),
    .wb       (hz_wb),
    .wb_vwr   (hz_wb_vwr),
    .issue    (hz_issue),
    .stall    (hz_stall)
  );

  scalar_rf u_scalar_rf (
    .clk         (core_clk),
    .rst         (core_rst),
    .seq_we      (sreg_seq_we),
    .seq_index   (sreg_seq_index),
    .seq_wdata   (sreg_seq_wdata),
    .host_we     (sreg_host_we),
    .host_index  (sreg_host_index),
    .host_wdata  (sreg_host_wdata),
    .sreg        (sreg)
  );

  agu u_agu (
    .clk         (core_clk),
    .rst         (core_rst),
    .agu_base    (agu_base),
    .agu_stride  (agu_stride),
    .agu_len     (agu_len),
    .host_set    (agu_host_set),
    .host_value  (agu_host_value),
    .seq_step    (agu_step),
    .seq_set     (agu_seq_set),
    .seq_value   (agu_seq_value),
    .agu_offset  (agu_offset),
    .agu_row     (agu_row),
    .in_base     (in_base),
    .in_len      (in_len),
    .in_restart  (in_restart),
    .in_pop      (in_pop),
    .in_row      (in_row),
    .out_base    (out_base),
    .out_len     (out_len),
    .out_restart (out_restart),
    .out_push    (out_push),
    .out_row     (out_row)
  );

  // Scratchpad bank arbitration
  logic              sin_req;
  logic [9:0]        sin_row;
  logic              sin_grant;
  logic              sout_req;
  logic [9:0]        sout_row;
  logic              sout_grant;
  logic              sout_loaded;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0]        slice_write;
  logic [1:0]        wdata_sel;
  logic [1:0]        store_vwr;
  logic [1:0]        read_bank;
  logic              row_capture;
  logic              vwr_load;
  logic [1:0]        vwr_load_sel;

  bank_arbiter u_bank_arbiter (
    .clk          (core_clk),
    .rst          (core_rst),
    .rt_valid     (rt_valid),
    .rt_store     (rt_store),
    .rt_vwr       (rt_vwr),
    .rt_row       (rt_row),
    .sin_req      (sin_req),
    .sin_row      (sin_row),
    .sin_grant    (sin_grant),
    .sout_req     (sout_req),
    .sout_row     (sout_row),
    .sout_grant   (sout_grant),
    .sout_loaded  (sout_loaded),
    .host_req     (sp_host_req),
    .host_we      (sp_host_we),
    .host_row     (sp_host_row),
    .host_word    (sp_host_word),
    .host_grant   (sp_host_grant),
    .host_rvalid  (sp_host_rvalid),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .slice_write  (slice_write),
    .wdata_sel    (wdata_sel),
    .store_vwr    (store_vwr),
    .read_bank    (read_bank),
    .row_capture  (row_capture),
    .vwr_load     (vwr_load),
    .vwr_load_sel (vwr_load_sel)
  );

  // Streams
  logic [3:0]        sin_beat;
  logic [127:0]      sin_beat_data;
  logic [3:0][127:0] slice_sout_data;

  stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_base       (in_base),
    .in_len        (in_len),
    .in_hist       (in_hist),
    .in_restart    (in_restart),
    .in_pop        (in_pop),
    .in_count      (in_count),
    .in_empty      (in_empty),
    .beat          (sin_beat),
    .beat_data     (sin_beat_data),
    .write_req     (sin_req),
    .write_row     (sin_row),
    .write_grant   (sin_grant)
  );

  stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_base      (out_base),
    .out_len       (out_len),
    .out_restart   (out_restart),
    .out_push      (out_push),
    .out_count     (out_count),
    .out_full      (out_full),
    .read_req      (sout_req),
    .read_row      (sout_row),
    .read_grant    (sout_grant),
    .staged        (sout_loaded),
    .stage_data    (slice_sout_data)
  );

  // Word slices
  logic [3:0][127:0] slice_a_data;
  logic [3:0][127:0] slice_b_data;
  logic              res_valid;
  logic [1:0]        res_vwr;
  logic [1:0]        res_word;
  logic [7:0]        res_mask;
  logic [127:0]      res_data;

  for (genvar w = 0; w < 4; w++) begin : g_slice
    row_slice #(.SLICE(w)) u_row_slice (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .bank_ce      (bank_ce),
      .bank_we      (bank_we & {4{slice_write[w]}}),
      .bank_addr    (bank_addr),
      .wdata_sel    (wdata_sel),
      .store_vwr    (store_vwr),
      .host_wdata   (sp_host_wdata),
      .read_bank    (read_bank),
      .row_capture  (row_capture),
      .vwr_load     (vwr_load),
      .vwr_load_sel (vwr_load_sel),
      .sout_load    (sout_loaded),
      .a_vwr        (op_a_addr[3:2]),
      .b_vwr        (op_b_addr[3:2]),
      .a_data       (slice_a_data[w]),
      .b_data       (slice_b_data[w]),
      .res_write    (res_valid && res_word == w),
      .res_vwr      (res_vwr),
      .res_mask     (res_mask),
      .res_data     (res_data),
      .sin_beat     (sin_beat[w]),
      .sin_data     (sin_beat_data),
      .sout_data    (slice_sout_data[w]),
      .row_data     (slice_row_data[w])
    );
  end

  // Operands and lanes
  logic [LANES-1:0][15:0] lane_a;
  logic [LANES-1:0][15:0] lane_b;

  operand_select #(.LANES(LANES)) u_operand_select (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .a_load    (op_a_load),
    .a_word    (op_a_addr[1:0]),
    .b_load    (op_b_load),
    .b_word    (op_b_addr[1:0]),
    .a_offset  (op_a_offset),
    .b_bcast   (op_b_bcast),
    .b_lane    (op_b_lane),
    .half      (op_half),
    .a_data    (slice_a_data),
    .b_data    (slice_b_data),
    .lane_a    (lane_a),
    .lane_b    (lane_b)
  );

  simd_datapath #(.LANES(LANES)) u_simd_datapath (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .op_valid  (op_valid),
    .op_code   (op_code),
    .op_wb     (op_wb),
    .op_acc    (op_acc),
    .op_iq     (op_iq),
    .op_half   (op_half),
    .op_d_addr (op_d_addr),
    .op_shift  (op_shift),
    .op_round  (op_round),
    .op_sat    (op_sat),
    .lane_a    (lane_a),
    .lane_b    (lane_b),
    .res_valid (res_valid),
    .res_vwr   (res_vwr),
    .res_word  (res_word),
    .res_mask  (res_mask),
    .res_data  (res_data)
  );

endmodule
