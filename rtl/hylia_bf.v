// Hylia-BF receive beamformer
module hylia_bf (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        smp_valid,
  input  wire [4:0]  smp_group,
  input  wire [63:0] smp_data,

  input  wire        tx_valid,
  input  wire [2:0]  tx_angle,
  input  wire [5:0]  tx_group,
  input  wire        tx_last,
  input  wire        tx_sync,

  output wire        beam_valid,
  output wire [2:0]  beam_line,
  output wire [23:0] beam_data,

  output wire        col_valid,
  output wire        col_last,
  output wire [63:0] col_data,
  input  wire        col_ready,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [47:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [47:0] scan_out
);

  // resets
  wire         rst_core;
  wire         core_ready;
  wire [3:0]   rst_part_n;
  wire         rst_ba;
  wire         parts_ready;

  // port registers and partition feed
  wire         tx_valid_q;
  wire [2:0]   tx_angle_q;
  wire [5:0]   tx_group_q;
  wire         tx_last_q;
  wire         tx_sync_q;
  wire [14:0]  front;
  wire [3:0]   part_smp_valid;
  wire [11:0]  part_smp_lane;
  wire [255:0] part_smp_data;
  wire [3:0]   part_ld_valid;
  wire [39:0]  part_ld_addr;
  wire [183:0] part_ld_data;
  wire [3:0]   part_ctl_start;
  wire [3:0]   part_ctl_step;
  wire [3:0]   part_ctl_abort;
  wire [63:0]  part_ctl_range;
  wire [63:0]  part_ctl_aperture;

  // transmit sequence
  wire         ctl_start_a;
  wire         ctl_abort_a;
  wire         ctl_step_a;
  wire [15:0]  ctl_range_a;
  wire [15:0]  ctl_aperture_a;
  wire [3:0]   ld_valid_a;
  wire [9:0]   ld_addr_a;
  wire [45:0]  ld_data_a;
  wire         calc_start;
  wire [15:0]  calc_elem_pitch;
  wire [15:0]  calc_line_pitch;
  wire [15:0]  calc_start_depth;
  wire [15:0]  calc_ap_slope;
  wire [15:0]  calc_ap_max;
  wire [12:0]  calc_depth_count;
  wire [15:0]  calc_sin;
  wire [15:0]  calc_xoff;
  wire [15:0]  calc_t0;
  wire [31:0]  calc_apod;
  wire [5:0]   calc_group;
  wire         calc_done;
  wire [17:0]  calc_lead;
  wire [32:0]  calc_slope_r0;
  wire         acq_start;
  wire [5:0]   acq_group;
  wire [2:0]   acq_angle;
  wire         acq_last;
  wire         desc_taken;
  wire [5:0]   desc_group;
  wire [2:0]   desc_angle;
  wire         desc_last;
  wire         status_acquiring;
  wire         status_pending;
  wire         err_drop;
  wire         err_early;
  wire         err_orphan;
  wire         err_range;
  wire         cnt_acq_inc;

  // table bridge
  wire         bridge_req;
  wire [9:0]   bridge_addr;
  wire         bridge_write;
  wire [31:0]  bridge_wdata;
  wire         bridge_ack;
  wire [31:0]  bridge_rdata;
  wire         tab_write;
  wire [9:0]   tab_addr;
  wire [31:0]  tab_wdata;
  wire [31:0]  tab_rdata;

  // tables
  wire [15:0]  elem_pitch;
  wire [15:0]  line_pitch;
  wire [15:0]  start_depth;
  wire [12:0]  depth_count;
  wire [15:0]  ap_slope;
  wire [15:0]  ap_max;
  wire [31:0]  apod;
  wire [3:0]   env_shift;
  wire [15:0]  grid_x0;
  wire [15:0]  grid_z0;
  wire [15:0]  grid_dx;
  wire [15:0]  grid_dz;
  wire [15:0]  line_recip;
  wire [127:0] ang_sin;
  wire [127:0] ang_xoff;
  wire [127:0] ang_t0;
  wire [191:0] ang_tanp;
  wire [127:0] ang_sec;
  wire [127:0] ang_weight;

  // partial sums and beam path
  wire [3:0]   ps_valid_p;
  wire [11:0]  ps_line_p;
  wire [103:0] ps_data_p;
  wire [7:0]   ps_error_p;
  wire         beam_line7_done;
  wire         bsum_valid;
  wire [2:0]   bsum_line;
  wire [23:0]  bsum_data;
  wire         err_align_ovf;
  wire         err_misalign;
  wire         err_window;
  wire         err_lane_fifo;

  // envelope and beam banks
  wire         env_wr_valid;
  wire [2:0]   env_wr_bank;
  wire [7:0]   env_wr_addr;
  wire [127:0] env_wr_data;
  wire         pass_req;
  wire [5:0]   pass_group;
  wire [2:0]   pass_angle;
  wire         pass_last;
  wire [7:0]   beam_rd_en;
  wire [63:0]  beam_rd_addr;
  wire [2:0]   beam_rd_lane;
  wire         beam_rd_valid;
  wire [31:0]  beam_rd_even;
  wire [31:0]  beam_rd_odd;

  // pixel engine, image banks and column output
  wire         img_rd_en;
  wire [2:0]   img_rd_bank;
  wire [10:0]  img_rd_addr;
  wire         img_wr_en;
  wire [2:0]   img_wr_bank;
  wire [10:0]  img_wr_addr;
  wire [38:0]  img_wr_data;
  wire         img_rd_valid;
  wire [38:0]  img_rd_data;
  wire         col_rd_en;
  wire [2:0]   col_rd_bank;
  wire [10:0]  col_rd_addr;
  wire         col_clr_en;
  wire [2:0]   col_clr_bank;
  wire [10:0]  col_clr_addr;
  wire         col_grant;
  wire         col_rd_valid;
  wire         status_clear;
  wire         status_band_out;
  wire         band_done;
  wire         cnt_pixel_inc;
  wire         cnt_busy_inc;
  wire         cnt_beat_inc;
  wire         err_overrun;

  // Scan chains are stitched at layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0]  part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 48'd0;

  core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_core    (rst_core),
    .core_ready  (core_ready),
    .rst_part_n  (rst_part_n),
    .rst_ba      (rst_ba),
    .parts_ready (parts_ready)
  );

  smp_dist u_smp_dist (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_core          (rst_core),
    .smp_valid         (smp_valid),
    .smp_group         (smp_group),
    .smp_data          (smp_data),
    .tx_valid          (tx_valid),
    .tx_angle          (tx_angle),
    .tx_group          (tx_group),
    .tx_last           (tx_last),
    .tx_sync           (tx_sync),
    .tx_valid_q        (tx_valid_q),
    .tx_angle_q        (tx_angle_q),
    .tx_group_q        (tx_group_q),
    .tx_last_q         (tx_last_q),
    .tx_sync_q         (tx_sync_q),
    .ctl_start_a       (ctl_start_a),
    .ctl_abort_a       (ctl_abort_a),
    .ctl_step_a        (ctl_step_a),
    .ctl_range_a       (ctl_range_a),
    .ctl_aperture_a    (ctl_aperture_a),
    .ld_valid_a        (ld_valid_a),
    .ld_addr_a         (ld_addr_a),
    .ld_data_a         (ld_data_a),
    .front             (front),
    .part_smp_valid    (part_smp_valid),
    .part_smp_lane     (part_smp_lane),
    .part_smp_data     (part_smp_data),
    .part_ld_valid     (part_ld_valid),
    .part_ld_addr      (part_ld_addr),
    .part_ld_data      (part_ld_data),
    .part_ctl_start    (part_ctl_start),
    .part_ctl_step     (part_ctl_step),
    .part_ctl_abort    (part_ctl_abort),
    .part_ctl_range    (part_ctl_range),
    .part_ctl_aperture (part_ctl_aperture)
  );

  tx_seq u_tx_seq (
    .clk              (clk),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .parts_ready      (parts_ready),
    .tx_valid_q       (tx_valid_q),
    .tx_angle_q       (tx_angle_q),
    .tx_group_q       (tx_group_q),
    .tx_last_q        (tx_last_q),
    .tx_sync_q        (tx_sync_q),
    .front            (front),
    .beam_line7_done  (beam_line7_done),
    .elem_pitch       (elem_pitch),
    .line_pitch       (line_pitch),
    .start_depth      (start_depth),
    .depth_count      (depth_count),
    .ap_slope         (ap_slope),
    .ap_max           (ap_max),
    .apod             (apod),
    .ang_sin          (ang_sin),
    .ang_xoff         (ang_xoff),
    .ang_t0           (ang_t0),
    .calc_start       (calc_start),
    .calc_elem_pitch  (calc_elem_pitch),
    .calc_line_pitch  (calc_line_pitch),
    .calc_start_depth (calc_start_depth),
    .calc_ap_slope    (calc_ap_slope),
    .calc_ap_max      (calc_ap_max),
    .calc_depth_count (calc_depth_count),
    .calc_sin         (calc_sin),
    .calc_xoff        (calc_xoff),
    .calc_t0          (calc_t0),
    .calc_apod        (calc_apod),
    .calc_group       (calc_group),
    .calc_done        (calc_done),
    .calc_lead        (calc_lead),
    .calc_slope_r0    (calc_slope_r0),
    .ctl_start_a      (ctl_start_a),
    .ctl_abort_a      (ctl_abort_a),
    .ctl_step_a       (ctl_step_a),
    .ctl_range_a      (ctl_range_a),
    .ctl_aperture_a   (ctl_aperture_a),
    .acq_start        (acq_start),
    .acq_group        (acq_group),
    .acq_angle        (acq_angle),
    .acq_last         (acq_last),
    .desc_taken       (desc_taken),
    .desc_group       (desc_group),
    .desc_angle       (desc_angle),
    .desc_last        (desc_last),
    .status_acquiring (status_acquiring),
    .status_pending   (status_pending),
    .err_drop         (err_drop),
    .err_early        (err_early),
    .err_orphan       (err_orphan),
    .cnt_acq_inc      (cnt_acq_inc)
  );

  start_calc u_start_calc (
    .clk         (clk),
    .rst_core    (rst_core),
    .start       (calc_start),
    .elem_pitch  (calc_elem_pitch),
    .line_pitch  (calc_line_pitch),
    .start_depth (calc_start_depth),
    .ap_slope    (calc_ap_slope),
    .ap_max      (calc_ap_max),
    .depth_count (calc_depth_count),
    .ang_sin     (calc_sin),
    .ang_xoff    (calc_xoff),
    .ang_t0      (calc_t0),
    .apod        (calc_apod),
    .group       (calc_group),
    .ld_valid_a  (ld_valid_a),
    .ld_addr_a   (ld_addr_a),
    .ld_data_a   (ld_data_a),
    .done        (calc_done),
    .lead        (calc_lead),
    .slope_r0    (calc_slope_r0),
    .range_err   (err_range)
  );

  ahb_fabric u_ahb_fabric (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_ready (core_ready),
    .req        (bridge_req),
    .req_addr   (bridge_addr),
    .req_write  (bridge_write),
    .req_wdata  (bridge_wdata),
    .ack        (bridge_ack),
    .ack_data   (bridge_rdata)
  );

  ahb_core u_ahb_core (
    .clk        (clk),
    .rst_core   (rst_core),
    .core_ready (core_ready),
    .req        (bridge_req),
    .req_addr   (bridge_addr),
    .req_write  (bridge_write),
    .req_wdata  (bridge_wdata),
    .ack        (bridge_ack),
    .ack_data   (bridge_rdata),
    .tab_write  (tab_write),
    .tab_addr   (tab_addr),
    .tab_wdata  (tab_wdata),
    .tab_rdata  (tab_rdata)
  );

  geom_tables u_geom_tables (
    .clk              (clk),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .tab_write        (tab_write),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_rdata        (tab_rdata),
    .core_ready       (core_ready),
    .status_acquiring (status_acquiring),
    .status_pending   (status_pending),
    .status_band_out  (status_band_out),
    .status_clear     (status_clear),
    .err_drop         (err_drop),
    .err_early        (err_early),
    .err_orphan       (err_orphan),
    .err_window       (err_window),
    .err_lane_fifo    (err_lane_fifo),
    .err_align_ovf    (err_align_ovf),
    .err_misalign     (err_misalign),
    .err_overrun      (err_overrun),
    .err_range        (err_range),
    .cnt_beam_inc     (beam_valid),
    .cnt_pixel_inc    (cnt_pixel_inc),
    .cnt_busy_inc     (cnt_busy_inc),
    .cnt_acq_inc      (cnt_acq_inc),
    .cnt_beat_inc     (cnt_beat_inc),
    .elem_pitch       (elem_pitch),
    .line_pitch       (line_pitch),
    .start_depth      (start_depth),
    .depth_count      (depth_count),
    .ap_slope         (ap_slope),
    .ap_max           (ap_max),
    .apod             (apod),
    .env_shift        (env_shift),
    .grid_x0          (grid_x0),
    .grid_z0          (grid_z0),
    .grid_dx          (grid_dx),
    .grid_dz          (grid_dz),
    .line_recip       (line_recip),
    .ang_sin          (ang_sin),
    .ang_xoff         (ang_xoff),
    .ang_t0           (ang_t0),
    .ang_tanp         (ang_tanp),
    .ang_sec          (ang_sec),
    .ang_weight       (ang_weight)
  );

  // partitions, packed with u_part_sw at the low end
  bf_part u_part_sw (
    .clk          (clk),
    .rst_n        (rst_part_n[0]),
    .smp_valid    (part_smp_valid[0]),
    .smp_lane     (part_smp_lane[2:0]),
    .smp_data     (part_smp_data[63:0]),
    .ld_valid     (part_ld_valid[0]),
    .ld_addr      (part_ld_addr[9:0]),
    .ld_data      (part_ld_data[45:0]),
    .ctl_start    (part_ctl_start[0]),
    .ctl_step     (part_ctl_step[0]),
    .ctl_abort    (part_ctl_abort[0]),
    .ctl_range    (part_ctl_range[15:0]),
    .ctl_aperture (part_ctl_aperture[15:0]),
    .ps_valid     (ps_valid_p[0]),
    .ps_line      (ps_line_p[2:0]),
    .ps_data      (ps_data_p[25:0]),
    .ps_error     (ps_error_p[1:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (part_scan_out[7:0])
  );

  bf_part u_part_nw (
    .clk          (clk),
    .rst_n        (rst_part_n[1]),
    .smp_valid    (part_smp_valid[1]),
    .smp_lane     (part_smp_lane[5:3]),
    .smp_data     (part_smp_data[127:64]),
    .ld_valid     (part_ld_valid[1]),
    .ld_addr      (part_ld_addr[19:10]),
    .ld_data      (part_ld_data[91:46]),
    .ctl_start    (part_ctl_start[1]),
    .ctl_step     (part_ctl_step[1]),
    .ctl_abort    (part_ctl_abort[1]),
    .ctl_range    (part_ctl_range[31:16]),
    .ctl_aperture (part_ctl_aperture[31:16]),
    .ps_valid     (ps_valid_p[1]),
    .ps_line      (ps_line_p[5:3]),
    .ps_data      (ps_data_p[51:26]),
    .ps_error     (ps_error_p[3:2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (part_scan_out[15:8])
  );

  bf_part u_part_se (
    .clk          (clk),
    .rst_n        (rst_part_n[2]),
    .smp_valid    (part_smp_valid[2]),
    .smp_lane     (part_smp_lane[8:6]),
    .smp_data     (part_smp_data[191:128]),
    .ld_valid     (part_ld_valid[2]),
    .ld_addr      (part_ld_addr[29:20]),
    .ld_data      (part_ld_data[137:92]),
    .ctl_start    (part_ctl_start[2]),
    .ctl_step     (part_ctl_step[2]),
    .ctl_abort    (part_ctl_abort[2]),
    .ctl_range    (part_ctl_range[47:32]),
    .ctl_aperture (part_ctl_aperture[47:32]),
    .ps_valid     (ps_valid_p[2]),
    .ps_line      (ps_line_p[8:6]),
    .ps_data      (ps_data_p[77:52]),
    .ps_error     (ps_error_p[5:4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (part_scan_out[23:16])
  );

  bf_part u_part_ne (
    .clk          (clk),
    .rst_n        (rst_part_n[3]),
    .smp_valid    (part_smp_valid[3]),
    .smp_lane     (part_smp_lane[11:9]),
    .smp_data     (part_smp_data[255:192]),
    .ld_valid     (part_ld_valid[3]),
    .ld_addr      (part_ld_addr[39:30]),
    .ld_data      (part_ld_data[183:138]),
    .ctl_start    (part_ctl_start[3]),
    .ctl_step     (part_ctl_step[3]),
    .ctl_abort    (part_ctl_abort[3]),
    .ctl_range    (part_ctl_range[63:48]),
    .ctl_aperture (part_ctl_aperture[63:48]),
    .ps_valid     (ps_valid_p[3]),
    .ps_line      (ps_line_p[11:9]),
    .ps_data      (ps_data_p[103:78]),
    .ps_error     (ps_error_p[7:6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (part_scan_out[31:24])
  );

  beam_adder u_beam_adder (
    .clk             (clk),
    .rst_ba          (rst_ba),
    .start           (ctl_start_a),
    .ps_valid_p      (ps_valid_p),
    .ps_line_p       (ps_line_p),
    .ps_data_p       (ps_data_p),
    .ps_error_p      (ps_error_p),
    .beam_valid      (beam_valid),
    .beam_line       (beam_line),
    .beam_data       (beam_data),
    .beam_line7_done (beam_line7_done),
    .bsum_valid      (bsum_valid),
    .bsum_line       (bsum_line),
    .bsum_data       (bsum_data),
    .err_align_ovf   (err_align_ovf),
    .err_misalign    (err_misalign),
    .err_window      (err_window),
    .err_lane_fifo   (err_lane_fifo)
  );

  env_detect u_env_detect (
    .clk             (clk),
    .rst_core        (rst_core),
    .bsum_valid      (bsum_valid),
    .bsum_line       (bsum_line),
    .bsum_data       (bsum_data),
    .acq_start       (acq_start),
    .acq_group       (acq_group),
    .acq_angle       (acq_angle),
    .acq_last        (acq_last),
    .depth_count     (depth_count),
    .env_shift       (env_shift),
    .env_wr_valid    (env_wr_valid),
    .env_wr_bank     (env_wr_bank),
    .env_wr_addr     (env_wr_addr),
    .env_wr_data     (env_wr_data),
    .pass_req        (pass_req),
    .pass_group      (pass_group),
    .pass_angle      (pass_angle),
    .pass_last       (pass_last)
  );

  beam_banks u_beam_banks (
    .clk           (clk),
    .rst_core      (rst_core),
    .env_wr_valid  (env_wr_valid),
    .env_wr_bank   (env_wr_bank),
    .env_wr_addr   (env_wr_addr),
    .env_wr_data   (env_wr_data),
    .beam_rd_en    (beam_rd_en),
    .beam_rd_addr  (beam_rd_addr),
    .beam_rd_lane  (beam_rd_lane),
    .beam_rd_valid (beam_rd_valid),
    .beam_rd_even  (beam_rd_even),
    .beam_rd_odd   (beam_rd_odd)
  );

  pix_engine u_pix_engine (
    .clk             (clk),
    .rst_core        (rst_core),
    .desc_taken      (desc_taken),
    .acq_done        (cnt_acq_inc),
    .acq_last        (acq_last),
    .pass_req        (pass_req),
    .pass_group      (pass_group),
    .pass_angle      (pass_angle),
    .pass_last       (pass_last),
    .env_wr_valid    (env_wr_valid),
    .env_wr_bank     (env_wr_bank),
    .env_wr_addr     (env_wr_addr),
    .depth_count     (depth_count),
    .start_depth     (start_depth),
    .grid_x0         (grid_x0),
    .grid_z0         (grid_z0),
    .grid_dx         (grid_dx),
    .grid_dz         (grid_dz),
    .line_recip      (line_recip),
    .ang_xoff        (ang_xoff),
    .ang_tanp        (ang_tanp),
    .ang_sec         (ang_sec),
    .ang_weight      (ang_weight),
    .beam_rd_en      (beam_rd_en),
    .beam_rd_addr    (beam_rd_addr),
    .beam_rd_lane    (beam_rd_lane),
    .beam_rd_valid   (beam_rd_valid),
    .beam_rd_even    (beam_rd_even),
    .beam_rd_odd     (beam_rd_odd),
    .img_rd_en       (img_rd_en),
    .img_rd_bank     (img_rd_bank),
    .img_rd_addr     (img_rd_addr),
    .img_wr_en       (img_wr_en),
    .img_wr_bank     (img_wr_bank),
    .img_wr_addr     (img_wr_addr),
    .img_wr_data     (img_wr_data),
    .img_rd_valid    (img_rd_valid),
    .img_rd_data     (img_rd_data),
    .status_clear    (status_clear),
    .status_band_out (status_band_out),
    .band_done       (band_done),
    .cnt_pixel_inc   (cnt_pixel_inc),
    .cnt_busy_inc    (cnt_busy_inc),
    .err_overrun     (err_overrun)
  );

  img_banks u_img_banks (
    .clk          (clk),
    .rst_core     (rst_core),
    .status_clear (status_clear),
    .img_rd_en    (img_rd_en),
    .img_rd_bank  (img_rd_bank),
    .img_rd_addr  (img_rd_addr),
    .img_wr_en    (img_wr_en),
    .img_wr_bank  (img_wr_bank),
    .img_wr_addr  (img_wr_addr),
    .img_wr_data  (img_wr_data),
    .img_rd_valid (img_rd_valid),
    .col_rd_en    (col_rd_en),
    .col_rd_bank  (col_rd_bank),
    .col_rd_addr  (col_rd_addr),
    .col_clr_en   (col_clr_en),
    .col_clr_bank (col_clr_bank),
    .col_clr_addr (col_clr_addr),
    .col_grant    (col_grant),
    .col_rd_valid (col_rd_valid),
    .img_rd_data  (img_rd_data)
  );

  col_out u_col_out (
    .clk             (clk),
    .rst_core        (rst_core),
    .band_done       (band_done),
    .status_band_out (status_band_out),
    .col_rd_en       (col_rd_en),
    .col_rd_bank     (col_rd_bank),
    .col_rd_addr     (col_rd_addr),
    .col_clr_en      (col_clr_en),
    .col_clr_bank    (col_clr_bank),
    .col_clr_addr    (col_clr_addr),
    .col_grant       (col_grant),
    .col_rd_valid    (col_rd_valid),
    .img_rd_data     (img_rd_data),
    .col_valid       (col_valid),
    .col_last        (col_last),
    .col_data        (col_data),
    .col_ready       (col_ready),
    .cnt_beat_inc    (cnt_beat_inc)
  );

endmodule
