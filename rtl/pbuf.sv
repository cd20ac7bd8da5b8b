// Anhinga-PBUF top: splitter and allocator in the west column, return path
// and rejoiner in the east column, two rows of four slices between them.
// Every wide bus runs through the slices as a chain, row by row.
module pbuf
  import pbuf_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           tck,
  input  logic           trst_n,

  // ingress stream
  input  logic [511:0]   s_axis_tdata,
  input  logic [63:0]    s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic [3:0]     s_axis_tuser,
  input  logic [2:0]     s_axis_tdest,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  // egress stream
  output logic [511:0]   m_axis_tdata,
  output logic [63:0]    m_axis_tkeep,
  output logic           m_axis_tlast,
  output logic [16:0]    m_axis_tuser,
  output logic [2:0]     m_axis_tdest,
  output logic           m_axis_tvalid,
  input  logic           m_axis_tready,

  // cluster ports
  output logic [255:0]   cl0_tx_data,
  output logic           cl0_tx_last,
  output logic           cl0_tx_valid,
  input  logic           cl0_tx_ready,
  input  logic [255:0]   cl0_rx_data,
  input  logic           cl0_rx_last,
  input  logic           cl0_rx_valid,
  output logic           cl0_rx_ready,
  output logic [255:0]   cl1_tx_data,
  output logic           cl1_tx_last,
  output logic           cl1_tx_valid,
  input  logic           cl1_tx_ready,
  input  logic [255:0]   cl1_rx_data,
  input  logic           cl1_rx_last,
  input  logic           cl1_rx_valid,
  output logic           cl1_rx_ready,
  output logic [255:0]   cl2_tx_data,
  output logic           cl2_tx_last,
  output logic           cl2_tx_valid,
  input  logic           cl2_tx_ready,
  input  logic [255:0]   cl2_rx_data,
  input  logic           cl2_rx_last,
  input  logic           cl2_rx_valid,
  output logic           cl2_rx_ready,
  output logic [255:0]   cl3_tx_data,
  output logic           cl3_tx_last,
  output logic           cl3_tx_valid,
  input  logic           cl3_tx_ready,
  input  logic [255:0]   cl3_rx_data,
  input  logic           cl3_rx_last,
  input  logic           cl3_rx_valid,
  output logic           cl3_rx_ready,
  output logic [255:0]   cl4_tx_data,
  output logic           cl4_tx_last,
  output logic           cl4_tx_valid,
  input  logic           cl4_tx_ready,
  input  logic [255:0]   cl4_rx_data,
  input  logic           cl4_rx_last,
  input  logic           cl4_rx_valid,
  output logic           cl4_rx_ready,
  output logic [255:0]   cl5_tx_data,
  output logic           cl5_tx_last,
  output logic           cl5_tx_valid,
  input  logic           cl5_tx_ready,
  input  logic [255:0]   cl5_rx_data,
  input  logic           cl5_rx_last,
  input  logic           cl5_rx_valid,
  output logic           cl5_rx_ready,
  output logic [255:0]   cl6_tx_data,
  output logic           cl6_tx_last,
  output logic           cl6_tx_valid,
  input  logic           cl6_tx_ready,
  input  logic [255:0]   cl6_rx_data,
  input  logic           cl6_rx_last,
  input  logic           cl6_rx_valid,
  output logic           cl6_rx_ready,
  output logic [255:0]   cl7_tx_data,
  output logic           cl7_tx_last,
  output logic           cl7_tx_valid,
  input  logic           cl7_tx_ready,
  input  logic [255:0]   cl7_rx_data,
  input  logic           cl7_rx_last,
  input  logic           cl7_rx_valid,
  output logic           cl7_rx_ready,

  // APB
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [11:0]    paddr,
  input  logic [31:0]    pwdata,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,

  // TAP
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,

  // scan
  input  logic [31:0]    scan_in,
  output logic [31:0]    scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);

  // reset pipeline
  logic       core_rst_n;
  logic [7:0] slice_rst_n;
  logic       core_ready;
  logic       ingress_open;
  logic       egress_open;

  pbuf_reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .core_ready  (core_ready),
    .ingress_open (ingress_open),
    .egress_open  (egress_open)
  );

  // registers and test control
  logic [127:0] class_hlen;
  logic [5:0]   reserve;
  logic         mbist_start_apb;
  logic         mbist_start_tap;
  logic [17:0]  mbist_status;
  logic [7:0]   admit_event;
  logic [7:0]   drop_event;
  logic         trunc_event;
  logic         egress_event;
  logic         cl_drop_event;

  pbuf_regs u_regs (
    .test_mode       (test_mode),
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .class_hlen      (class_hlen),
    .reserve         (reserve),
    .mbist_start     (mbist_start_apb),
    .mbist_status    (mbist_status),
    .admit_event     (admit_event),
    .drop_event      (drop_event),
    .trunc_event     (trunc_event),
    .egress_event    (egress_event),
    .cl_drop_event   (cl_drop_event)
  );

  logic        tap_status_request;
  logic        tap_status_answer;
  logic [17:0] tap_status;

  pbuf_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start     (mbist_start_tap),
    .status_request  (tap_status_request),
    .status_answer   (tap_status_answer),
    .status_hold     (tap_status)
  );

  logic       admit_stop;
  logic       mbist_run;
  logic [7:0] slice_mbist_done;
  logic [7:0] slice_mbist_fail;
  logic       splitter_idle;
  logic       egress_idle;
  logic [7:0] hdr_credit_full;

  pbuf_mbist_ctrl u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_apb       (mbist_start_apb),
    .start_tap       (mbist_start_tap),
    .splitter_idle   (splitter_idle),
    .egress_idle     (egress_idle),
    .hdr_credit_full (hdr_credit_full),
    .slice_done      (slice_mbist_done),
    .slice_fail      (slice_mbist_fail),
    .admit_stop      (admit_stop),
    .mbist_run       (mbist_run),
    .status          (mbist_status),
    .tap_request     (tap_status_request),
    .tap_answer      (tap_status_answer),
    .tap_status      (tap_status)
  );

  // chains, one copy per row; hop k sits west of slice position k
  logic [IG_W-1:0] ig_north_0, ig_north_1, ig_north_2, ig_north_3, ig_north_4;
  logic [IG_W-1:0] ig_south_0, ig_south_1, ig_south_2, ig_south_3, ig_south_4;

  logic [RD_W-1:0] rd_north_0, rd_north_1, rd_north_2, rd_north_3, rd_north_4;
  logic [RD_W-1:0] rd_south_0, rd_south_1, rd_south_2, rd_south_3, rd_south_4;

  logic [RT_W-1:0] rt_north_0, rt_north_1, rt_north_2, rt_north_3, rt_north_4;
  logic [RT_W-1:0] rt_south_0, rt_south_1, rt_south_2, rt_south_3, rt_south_4;

  logic [ER_W-1:0] er_north_0, er_north_1, er_north_2, er_north_3, er_north_4;
  logic [ER_W-1:0] er_south_0, er_south_1, er_south_2, er_south_3, er_south_4;

  logic [FS_W-1:0] fs_north_0, fs_north_1, fs_north_2, fs_north_3, fs_north_4;
  logic [FS_W-1:0] fs_south_0, fs_south_1, fs_south_2, fs_south_3, fs_south_4;

  pbuf_splitter u_splitter (
    .test_mode       (test_mode),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tvalid   (s_axis_tvalid & ingress_open),
    .class_hlen      (class_hlen),
    .reserve         (reserve),
    .admit_stop      (admit_stop),
    .ig_north        (ig_north_0),
    .ig_south        (ig_south_0),
    .fs_north        (fs_north_0),
    .fs_south        (fs_south_0),
    .admit_event     (admit_event),
    .drop_event      (drop_event),
    .trunc_event     (trunc_event),
    .hdr_credit_full (hdr_credit_full),
    .idle            (splitter_idle)
  );

  assign s_axis_tready = ingress_open;

  logic egress_valid;

  pbuf_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .er_north        (er_north_4),
    .er_south        (er_south_4),
    .rt_north        (rt_north_4),
    .rt_south        (rt_south_4),
    .rd_north        (rd_north_4),
    .rd_south        (rd_south_4),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tvalid   (egress_valid),
    .m_axis_tready   (m_axis_tready & egress_open),
    .egress_event    (egress_event),
    .cl_drop_event   (cl_drop_event),
    .idle            (egress_idle)
  );

  assign m_axis_tvalid = egress_valid & egress_open;

  // chain ends
  assign rt_north_0 = '0;
  assign rt_south_0 = '0;
  assign er_north_0 = '0;
  assign er_south_0 = '0;
  assign fs_north_4 = '0;
  assign fs_south_4 = '0;

  // cluster port bundles
  logic [255:0] cl_tx_data  [8];
  logic         cl_tx_last  [8];
  logic         cl_tx_valid [8];
  logic         cl_tx_ready [8];
  logic [255:0] cl_rx_data  [8];
  logic         cl_rx_last  [8];
  logic         cl_rx_valid [8];
  logic         cl_rx_ready [8];

  assign cl0_tx_data     = cl_tx_data[0];
  assign cl0_tx_last     = cl_tx_last[0];
  assign cl0_tx_valid    = cl_tx_valid[0];
  assign cl_tx_ready[0]  = cl0_tx_ready;
  assign cl_rx_data[0]   = cl0_rx_data;
  assign cl_rx_last[0]   = cl0_rx_last;
  assign cl_rx_valid[0]  = cl0_rx_valid;
  assign cl0_rx_ready    = cl_rx_ready[0];
  assign cl1_tx_data     = cl_tx_data[1];
  assign cl1_tx_last     = cl_tx_last[1];
  assign cl1_tx_valid    = cl_tx_valid[1];
  assign cl_tx_ready[1]  = cl1_tx_ready;
  assign cl_rx_data[1]   = cl1_rx_data;
  assign cl_rx_last[1]   = cl1_rx_last;
  assign cl_rx_valid[1]  = cl1_rx_valid;
  assign cl1_rx_ready    = cl_rx_ready[1];
  assign cl2_tx_data     = cl_tx_data[2];
  assign cl2_tx_last     = cl_tx_last[2];
  assign cl2_tx_valid    = cl_tx_valid[2];
  assign cl_tx_ready[2]  = cl2_tx_ready;
  assign cl_rx_data[2]   = cl2_rx_data;
  assign cl_rx_last[2]   = cl2_rx_last;
  assign cl_rx_valid[2]  = cl2_rx_valid;
  assign cl2_rx_ready    = cl_rx_ready[2];
  assign cl3_tx_data     = cl_tx_data[3];
  assign cl3_tx_last     = cl_tx_last[3];
  assign cl3_tx_valid    = cl_tx_valid[3];
  assign cl_tx_ready[3]  = cl3_tx_ready;
  assign cl_rx_data[3]   = cl3_rx_data;
  assign cl_rx_last[3]   = cl3_rx_last;
  assign cl_rx_valid[3]  = cl3_rx_valid;
  assign cl3_rx_ready    = cl_rx_ready[3];
  assign cl4_tx_data     = cl_tx_data[4];
  assign cl4_tx_last     = cl_tx_last[4];
  assign cl4_tx_valid    = cl_tx_valid[4];
  assign cl_tx_ready[4]  = cl4_tx_ready;
  assign cl_rx_data[4]   = cl4_rx_data;
  assign cl_rx_last[4]   = cl4_rx_last;
  assign cl_rx_valid[4]  = cl4_rx_valid;
  assign cl4_rx_ready    = cl_rx_ready[4];
  assign cl5_tx_data     = cl_tx_data[5];
  assign cl5_tx_last     = cl_tx_last[5];
  assign cl5_tx_valid    = cl_tx_valid[5];
  assign cl_tx_ready[5]  = cl5_tx_ready;
  assign cl_rx_data[5]   = cl5_rx_data;
  assign cl_rx_last[5]   = cl5_rx_last;
  assign cl_rx_valid[5]  = cl5_rx_valid;
  assign cl5_rx_ready    = cl_rx_ready[5];
  assign cl6_tx_data     = cl_tx_data[6];
  assign cl6_tx_last     = cl_tx_last[6];
  assign cl6_tx_valid    = cl_tx_valid[6];
  assign cl_tx_ready[6]  = cl6_tx_ready;
  assign cl_rx_data[6]   = cl6_rx_data;
  assign cl_rx_last[6]   = cl6_rx_last;
  assign cl_rx_valid[6]  = cl6_rx_valid;
  assign cl6_rx_ready    = cl_rx_ready[6];
  assign cl7_tx_data     = cl_tx_data[7];
  assign cl7_tx_last     = cl_tx_last[7];
  assign cl7_tx_valid    = cl_tx_valid[7];
  assign cl_tx_ready[7]  = cl7_tx_ready;
  assign cl_rx_data[7]   = cl7_rx_data;
  assign cl_rx_last[7]   = cl7_rx_last;
  assign cl_rx_valid[7]  = cl7_rx_valid;
  assign cl7_rx_ready    = cl_rx_ready[7];

  // slices: north row 0 to 3, south row 4 to 7, west to east
  pbuf_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .slice_id    (3'd0),
    .ig_in       (ig_north_0),
    .ig_out      (ig_north_1),
    .rd_in       (rd_north_1),
    .rd_out      (rd_north_0),
    .rt_in       (rt_north_0),
    .rt_out      (rt_north_1),
    .er_in       (er_north_0),
    .er_out      (er_north_1),
    .fs_in       (fs_north_1),
    .fs_out      (fs_north_0),
    .cl_tx_data  (cl_tx_data[0]),
    .cl_tx_last  (cl_tx_last[0]),
    .cl_tx_valid (cl_tx_valid[0]),
    .cl_tx_ready (cl_tx_ready[0]),
    .cl_rx_data  (cl_rx_data[0]),
    .cl_rx_last  (cl_rx_last[0]),
    .cl_rx_valid (cl_rx_valid[0]),
    .cl_rx_ready (cl_rx_ready[0]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[0]),
    .mbist_fail  (slice_mbist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  pbuf_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .slice_id    (3'd1),
    .ig_in       (ig_north_1),
    .ig_out      (ig_north_2),
    .rd_in       (rd_north_2),
    .rd_out      (rd_north_1),
    .rt_in       (rt_north_1),
    .rt_out      (rt_north_2),
    .er_in       (er_north_1),
    .er_out      (er_north_2),
    .fs_in       (fs_north_2),
    .fs_out      (fs_north_1),
    .cl_tx_data  (cl_tx_data[1]),
    .cl_tx_last  (cl_tx_last[1]),
    .cl_tx_valid (cl_tx_valid[1]),
    .cl_tx_ready (cl_tx_ready[1]),
    .cl_rx_data  (cl_rx_data[1]),
    .cl_rx_last  (cl_rx_last[1]),
    .cl_rx_valid (cl_rx_valid[1]),
    .cl_rx_ready (cl_rx_ready[1]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[1]),
    .mbist_fail  (slice_mbist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pbuf_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .slice_id    (3'd2),
    .ig_in       (ig_north_2),
    .ig_out      (ig_north_3),
    .rd_in       (rd_north_3),
    .rd_out      (rd_north_2),
    .rt_in       (rt_north_2),
    .rt_out      (rt_north_3),
    .er_in       (er_north_2),
    .er_out      (er_north_3),
    .fs_in       (fs_north_3),
    .fs_out      (fs_north_2),
    .cl_tx_data  (cl_tx_data[2]),
    .cl_tx_last  (cl_tx_last[2]),
    .cl_tx_valid (cl_tx_valid[2]),
    .cl_tx_ready (cl_tx_ready[2]),
    .cl_rx_data  (cl_rx_data[2]),
    .cl_rx_last  (cl_rx_last[2]),
    .cl_rx_valid (cl_rx_valid[2]),
    .cl_rx_ready (cl_rx_ready[2]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[2]),
    .mbist_fail  (slice_mbist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pbuf_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .slice_id    (3'd3),
    .ig_in       (ig_north_3),
    .ig_out      (ig_north_4),
    .rd_in       (rd_north_4),
    .rd_out      (rd_north_3),
    .rt_in       (rt_north_3),
    .rt_out      (rt_north_4),
    .er_in       (er_north_3),
    .er_out      (er_north_4),
    .fs_in       (fs_north_4),
    .fs_out      (fs_north_3),
    .cl_tx_data  (cl_tx_data[3]),
    .cl_tx_last  (cl_tx_last[3]),
    .cl_tx_valid (cl_tx_valid[3]),
    .cl_tx_ready (cl_tx_ready[3]),
    .cl_rx_data  (cl_rx_data[3]),
    .cl_rx_last  (cl_rx_last[3]),
    .cl_rx_valid (cl_rx_valid[3]),
    .cl_rx_ready (cl_rx_ready[3]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[3]),
    .mbist_fail  (slice_mbist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  pbuf_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .slice_id    (3'd4),
    .ig_in       (ig_south_0),
    .ig_out      (ig_south_1),
    .rd_in       (rd_south_1),
    .rd_out      (rd_south_0),
    .rt_in       (rt_south_0),
    .rt_out      (rt_south_1),
    .er_in       (er_south_0),
    .er_out      (er_south_1),
    .fs_in       (fs_south_1),
    .fs_out      (fs_south_0),
    .cl_tx_data  (cl_tx_data[4]),
    .cl_tx_last  (cl_tx_last[4]),
    .cl_tx_valid (cl_tx_valid[4]),
    .cl_tx_ready (cl_tx_ready[4]),
    .cl_rx_data  (cl_rx_data[4]),
    .cl_rx_last  (cl_rx_last[4]),
    .cl_rx_valid (cl_rx_valid[4]),
    .cl_rx_ready (cl_rx_ready[4]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[4]),
    .mbist_fail  (slice_mbist_fail[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  pbuf_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .slice_id    (3'd5),
    .ig_in       (ig_south_1),
    .ig_out      (ig_south_2),
    .rd_in       (rd_south_2),
    .rd_out      (rd_south_1),
    .rt_in       (rt_south_1),
    .rt_out      (rt_south_2),
    .er_in       (er_south_1),
    .er_out      (er_south_2),
    .fs_in       (fs_south_2),
    .fs_out      (fs_south_1),
    .cl_tx_data  (cl_tx_data[5]),
    .cl_tx_last  (cl_tx_last[5]),
    .cl_tx_valid (cl_tx_valid[5]),
    .cl_tx_ready (cl_tx_ready[5]),
    .cl_rx_data  (cl_rx_data[5]),
    .cl_rx_last  (cl_rx_last[5]),
    .cl_rx_valid (cl_rx_valid[5]),
    .cl_rx_ready (cl_rx_ready[5]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[5]),
    .mbist_fail  (slice_mbist_fail[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  pbuf_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .slice_id    (3'd6),
    .ig_in       (ig_south_2),
    .ig_out      (ig_south_3),
    .rd_in       (rd_south_3),
    .rd_out      (rd_south_2),
    .rt_in       (rt_south_2),
    .rt_out      (rt_south_3),
    .er_in       (er_south_2),
    .er_out      (er_south_3),
    .fs_in       (fs_south_3),
    .fs_out      (fs_south_2),
    .cl_tx_data  (cl_tx_data[6]),
    .cl_tx_last  (cl_tx_last[6]),
    .cl_tx_valid (cl_tx_valid[6]),
    .cl_tx_ready (cl_tx_ready[6]),
    .cl_rx_data  (cl_rx_data[6]),
    .cl_rx_last  (cl_rx_last[6]),
    .cl_rx_valid (cl_rx_valid[6]),
    .cl_rx_ready (cl_rx_ready[6]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[6]),
    .mbist_fail  (slice_mbist_fail[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  pbuf_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .slice_id    (3'd7),
    .ig_in       (ig_south_3),
    .ig_out      (ig_south_4),
    .rd_in       (rd_south_4),
    .rd_out      (rd_south_3),
    .rt_in       (rt_south_3),
    .rt_out      (rt_south_4),
    .er_in       (er_south_3),
    .er_out      (er_south_4),
    .fs_in       (fs_south_4),
    .fs_out      (fs_south_3),
    .cl_tx_data  (cl_tx_data[7]),
    .cl_tx_last  (cl_tx_last[7]),
    .cl_tx_valid (cl_tx_valid[7]),
    .cl_tx_ready (cl_tx_ready[7]),
    .cl_rx_data  (cl_rx_data[7]),
    .cl_rx_last  (cl_rx_last[7]),
    .cl_rx_valid (cl_rx_valid[7]),
    .cl_rx_ready (cl_rx_ready[7]),
    .mbist_run   (mbist_run),
    .mbist_done  (slice_mbist_done[7]),
    .mbist_fail  (slice_mbist_fail[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
