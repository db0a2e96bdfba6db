// Jordanite-TNR temporal noise filter, level tnr.
module tnr_top import tnr_pkg::*; #(
  parameter int SEGMENTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [39:0] pix_in_data,

  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tlast,
  input  logic        ref_tuser,
  output logic        ref_tready,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,
  output logic [39:0] pix_out_data,

  output logic [63:0] wb_tdata,
  output logic        wb_tvalid,
  output logic        wb_tlast,
  output logic        wb_tuser,
  input  logic        wb_tready,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  tnr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  tnr_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // APB BRIDGE
  logic        req;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_write;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        core_in_reset;

  assign core_in_reset = ~core_rst_n;

  tnr_apb_bridge u_apb_bridge (
    .apb_pclk      (apb_pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_write    (xfer_write),
    .ack           (ack),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error),
    .core_in_reset (core_in_reset)
  );

  // REGISTER FILE
  logic                   sof_ok;
  logic                   frame_start;
  logic                   enable_s1;
  logic [7:0]             motion_gain;
  logic [7:0]             motion_weight;
  logic [3:0]             count_max;
  logic [3:0]             reset_level;
  logic [32*SEGMENTS-1:0] luma_table;
  logic [32*SEGMENTS-1:0] chroma_table;
  logic                   ev_ref_missing;
  logic                   ev_wb_overflow;
  logic                   ev_raster_error;

  // A sof pair that also carries eol or eof breaks a raster rule and opens no frame, so it
  // must not start the frame-start copy.
  assign frame_start = pix_in_sof & ~pix_in_eol & ~pix_in_eof;

  tnr_regfile #(.SEGMENTS(SEGMENTS)) u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_write      (xfer_write),
    .ack             (ack),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (frame_start),
    .sof_ok          (sof_ok),
    .enable_s1       (enable_s1),
    .motion_gain     (motion_gain),
    .motion_weight   (motion_weight),
    .count_max       (count_max),
    .reset_level     (reset_level),
    .luma_table      (luma_table),
    .chroma_table    (chroma_table),
    .ev_ref_missing  (ev_ref_missing),
    .ev_wb_overflow  (ev_wb_overflow),
    .ev_raster_error (ev_raster_error)
  );

  // RASTER CONTROL
  logic        s0_valid;
  logic        s0_sof;
  logic        s0_eol;
  logic        s0_eof;
  logic [39:0] s0_data;
  ctl_t        ctl_s1;
  ctl_t        ctl_s7;
  ctl_t        ctl_s9;
  ctl_t        ctl_s12;
  logic [9:0]  width_m1;

  tnr_raster u_raster (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eol      (pix_in_eol),
    .pix_in_eof      (pix_in_eof),
    .pix_in_data     (pix_in_data),
    .s0_valid        (s0_valid),
    .s0_sof          (s0_sof),
    .s0_eol          (s0_eol),
    .s0_eof          (s0_eof),
    .s0_data         (s0_data),
    .sof_ok          (sof_ok),
    .ctl_s1          (ctl_s1),
    .ctl_s7          (ctl_s7),
    .ctl_s9          (ctl_s9),
    .ctl_s12         (ctl_s12),
    .width_m1        (width_m1),
    .ev_raster_error (ev_raster_error)
  );

  // REFERENCE UNPACKER
  logic [39:0] s1_cur;
  logic [39:0] s1_ref;
  logic [15:0] s1_state;
  logic [39:0] s1_diff;
  logic        s1_ref_ok;

  tnr_ref_unpack u_ref_unpack (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ref_tdata  (ref_tdata),
    .ref_tvalid (ref_tvalid),
    .ref_tlast  (ref_tlast),
    .ref_tuser  (ref_tuser),
    .ref_tready (ref_tready),
    .s0_valid   (s0_valid),
    .s0_sof     (s0_sof),
    .s0_eol     (s0_eol),
    .s0_eof     (s0_eof),
    .s0_data    (s0_data),
    .s1_valid   (ctl_s1.valid),
    .s1_virt    (ctl_s1.virt),
    .enable_s1  (enable_s1),
    .s1_cur     (s1_cur),
    .s1_ref     (s1_ref),
    .s1_state   (s1_state),
    .s1_diff    (s1_diff),
    .s1_ref_ok  (s1_ref_ok)
  );

  // The register file qualifies this with the active ENABLE, which at this point is the value
  // that stage 1 used.
  assign ev_ref_missing = ctl_s1.valid & ~ctl_s1.virt & ~s1_ref_ok;

  // MOTION DETECTOR
  logic [7:0] s7_motion;

  tnr_motion #(.SEGMENTS(SEGMENTS)) u_motion (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s1_valid     (ctl_s1.valid),
    .s1_ref       (s1_ref),
    .s1_diff      (s1_diff),
    .luma_table   (luma_table),
    .chroma_table (chroma_table),
    .motion_gain  (motion_gain),
    .s7_motion    (s7_motion)
  );

  // LINE DELAY AND MASK
  logic [39:0] s9_cur;
  logic [39:0] s9_ref;
  logic [15:0] s9_state;
  logic [7:0]  s9_mask;

  tnr_line_delay u_line_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .ctl_s1   (ctl_s1),
    .s1_cur   (s1_cur),
    .s1_ref   (s1_ref),
    .s1_state (s1_state),
    .s9_cur   (s9_cur),
    .s9_ref   (s9_ref),
    .s9_state (s9_state)
  );

  tnr_mask u_mask (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ctl_s7    (ctl_s7),
    .s7_motion (s7_motion),
    .s9_mask   (s9_mask)
  );

  // BLEND
  logic        s9_out_valid;
  logic [39:0] s12_pair;
  logic [15:0] s12_state;

  assign s9_out_valid = ctl_s9.valid & ctl_s9.out;

  tnr_blend u_blend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s9_valid      (s9_out_valid),
    .s9_cur        (s9_cur),
    .s9_ref        (s9_ref),
    .s9_state      (s9_state),
    .s9_mask       (s9_mask),
    .motion_weight (motion_weight),
    .count_max     (count_max),
    .reset_level   (reset_level),
    .s12_pair      (s12_pair),
    .s12_state     (s12_state)
  );

  // OUTPUT AND WRITE-BACK
  tnr_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ctl_s12        (ctl_s12),
    .s12_pair       (s12_pair),
    .s12_state      (s12_state),
    .width_m1       (width_m1),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_data   (pix_out_data),
    .wb_tdata       (wb_tdata),
    .wb_tvalid      (wb_tvalid),
    .wb_tlast       (wb_tlast),
    .wb_tuser       (wb_tuser),
    .wb_tready      (wb_tready),
    .ev_wb_overflow (ev_wb_overflow)
  );

  // SCAN
  // The chains are stitched after synthesis, which rewires these ports.
  assign scan_out = '0;

endmodule
