// Vacaville-TXF return-link transmit filter, top level
module txf #(
  parameter int LANES = txf_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        mdm_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        mdm_rst_n,
  input  logic        apb_rst_n,

  // Modem links, mdm_clk
  input  logic [63:0] sym_tdata,
  input  logic        sym_tvalid,
  input  logic        sym_tlast,
  output logic        sym_tready,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  // Network time, DAC and loopback, core_clk
  input  logic [31:0] net_time,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_burst,
  input  logic [13:0] lb_i,
  input  logic [13:0] lb_q,
  input  logic        lb_valid,

  // APB4, apb_clk
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Supported sizes
  if (!(LANES == 4 || LANES == 8 || LANES == 12)) begin : g_lanes_check
    $error("txf: LANES must be 4, 8 or 12, not %0d", LANES);
  end

  // Resets
  logic rst_core;
  logic rst_mdm;
  logic rst_apb;
  logic core_xrst_mdm;
  logic mdm_xrst_core;
  logic core_xrst_apb;
  logic apb_xrst_core;
  logic mdm_rst_req;
  logic apb_rst_req;
  logic mdm_link_locked;
  logic core_link_locked;

  txf_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .mdm_clk          (mdm_clk),
    .apb_clk          (apb_clk),
    .core_rst_n       (core_rst_n),
    .mdm_rst_n        (mdm_rst_n),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .rst_core         (rst_core),
    .rst_mdm          (rst_mdm),
    .rst_apb          (rst_apb),
    .core_xrst_mdm    (core_xrst_mdm),
    .mdm_xrst_core    (mdm_xrst_core),
    .core_xrst_apb    (core_xrst_apb),
    .apb_xrst_core    (apb_xrst_core),
    .mdm_rst_req      (mdm_rst_req),
    .apb_rst_req      (apb_rst_req),
    .mdm_link_locked  (mdm_link_locked),
    .core_link_locked (core_link_locked)
  );

  // APB slave and bridge
  logic        apb_req;
  logic        apb_req_write;
  logic [15:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_req_strb_ok;
  logic        apb_resp;
  logic [31:0] apb_resp_rdata;
  logic        apb_resp_err;

  txf_apb_slave u_apb_slave (
    .apb_clk     (apb_clk),
    .rst         (rst_apb),
    .rst_req     (apb_rst_req),
    .xrst        (apb_xrst_core),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .req_strb_ok (apb_req_strb_ok),
    .resp        (apb_resp),
    .resp_rdata  (apb_resp_rdata),
    .resp_err    (apb_resp_err)
  );

  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_strb_ok;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;

  txf_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_xrst    (apb_xrst_core),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .req_strb_ok (apb_req_strb_ok),
    .resp        (apb_resp),
    .resp_rdata  (apb_resp_rdata),
    .resp_err    (apb_resp_err),
    .core_clk    (core_clk),
    .core_xrst   (core_xrst_apb),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_strb_ok (bus_strb_ok),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_err     (bus_err)
  );

  // Register bus
  logic        bb_rb_req;
  logic        bb_rb_write;
  logic [11:0] bb_rb_addr;
  logic [31:0] bb_rb_wdata;
  logic        bb_rb_ack;
  logic [31:0] bb_rb_rdata;
  logic        bb_rb_err;
  logic        mf_rb_req;
  logic        mf_rb_write;
  logic [11:0] mf_rb_addr;
  logic [31:0] mf_rb_wdata;
  logic        mf_rb_ack;
  logic [31:0] mf_rb_rdata;
  logic        mf_rb_err;
  logic        cr_rb_req;
  logic        lms_rb_req;
  logic        east_rb_write;
  logic [11:0] east_rb_addr;
  logic [31:0] east_rb_wdata;
  logic        cr_rb_ack;
  logic [31:0] cr_rb_rdata;
  logic        cr_rb_err;
  logic        lms_rb_ack;
  logic [31:0] lms_rb_rdata;
  logic        lms_rb_err;

  txf_regbus #(
    .LANES (LANES)
  ) u_regbus (
    .clk         (core_clk),
    .rst         (rst_core),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_strb_ok (bus_strb_ok),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_err     (bus_err),
    .bb_req      (bb_rb_req),
    .bb_write    (bb_rb_write),
    .bb_addr     (bb_rb_addr),
    .bb_wdata    (bb_rb_wdata),
    .bb_ack      (bb_rb_ack),
    .bb_rdata    (bb_rb_rdata),
    .bb_err      (bb_rb_err),
    .mf_req      (mf_rb_req),
    .mf_write    (mf_rb_write),
    .mf_addr     (mf_rb_addr),
    .mf_wdata    (mf_rb_wdata),
    .mf_ack      (mf_rb_ack),
    .mf_rdata    (mf_rb_rdata),
    .mf_err      (mf_rb_err),
    .cr_req      (cr_rb_req),
    .lms_req     (lms_rb_req),
    .east_write  (east_rb_write),
    .east_addr   (east_rb_addr),
    .east_wdata  (east_rb_wdata),
    .cr_ack      (cr_rb_ack),
    .cr_rdata    (cr_rb_rdata),
    .cr_err      (cr_rb_err),
    .lms_ack     (lms_rb_ack),
    .lms_rdata   (lms_rb_rdata),
    .lms_err     (lms_rb_err)
  );

  // Burst buffer and scheduler
  logic        slot_start;
  logic [11:0] slot_sym_i;
  logic [11:0] slot_sym_q;
  logic        slot_first;
  logic        slot_burst;
  logic [4:0]  burst_set;
  logic [4:0]  burst_zone;
  logic [10:0] burst_gain;
  logic        burst_active;
  logic [19:0] coef_valid;

  txf_burst_buf #(
    .LANES (LANES)
  ) u_burst_buf (
    .mdm_clk          (mdm_clk),
    .mdm_xrst         (mdm_xrst_core),
    .mdm_link_locked  (mdm_link_locked),
    .mdm_rst_req      (mdm_rst_req),
    .sym_tdata        (sym_tdata),
    .sym_tvalid       (sym_tvalid),
    .sym_tlast        (sym_tlast),
    .sym_tready       (sym_tready),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .core_clk         (core_clk),
    .rst              (rst_core),
    .core_xrst        (core_xrst_mdm),
    .core_link_locked (core_link_locked),
    .net_time         (net_time),
    .coef_valid       (coef_valid),
    .rb_req           (bb_rb_req),
    .rb_write         (bb_rb_write),
    .rb_addr          (bb_rb_addr),
    .rb_wdata         (bb_rb_wdata),
    .rb_ack           (bb_rb_ack),
    .rb_rdata         (bb_rb_rdata),
    .rb_err           (bb_rb_err),
    .slot_start       (slot_start),
    .slot_sym_i       (slot_sym_i),
    .slot_sym_q       (slot_sym_q),
    .slot_first       (slot_first),
    .slot_burst       (slot_burst),
    .burst_set        (burst_set),
    .burst_zone       (burst_zone),
    .burst_gain       (burst_gain),
    .burst_active     (burst_active),
    .scan_en          (scan_en)
  );

  // Mask filter
  logic        mf_valid;
  logic [15:0] mf_i;
  logic [15:0] mf_q;
  logic        mf_burst;
  logic        mf_first;
  logic [4:0]  mf_zone;

  txf_mask_filter #(
    .LANES (LANES)
  ) u_mask_filter (
    .core_clk     (core_clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_sym_i   (slot_sym_i),
    .slot_sym_q   (slot_sym_q),
    .slot_first   (slot_first),
    .slot_burst   (slot_burst),
    .burst_set    (burst_set),
    .burst_zone   (burst_zone),
    .burst_gain   (burst_gain),
    .burst_active (burst_active),
    .rb_req       (mf_rb_req),
    .rb_write     (mf_rb_write),
    .rb_addr      (mf_rb_addr),
    .rb_wdata     (mf_rb_wdata),
    .rb_ack       (mf_rb_ack),
    .rb_rdata     (mf_rb_rdata),
    .rb_err       (mf_rb_err),
    .mf_valid     (mf_valid),
    .mf_i         (mf_i),
    .mf_q         (mf_q),
    .mf_burst     (mf_burst),
    .mf_first     (mf_first),
    .mf_zone      (mf_zone),
    .coef_valid   (coef_valid)
  );

  // Resampler
  logic        rs_valid;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_burst;
  logic        rs_first;
  logic [4:0]  rs_zone;

  txf_resampler #(
    .LANES (LANES)
  ) u_resampler (
    .core_clk (core_clk),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .mf_valid (mf_valid),
    .mf_i     (mf_i),
    .mf_q     (mf_q),
    .mf_burst (mf_burst),
    .mf_first (mf_first),
    .mf_zone  (mf_zone),
    .rs_valid (rs_valid),
    .rs_i     (rs_i),
    .rs_q     (rs_q),
    .rs_burst (rs_burst),
    .rs_first (rs_first),
    .rs_zone  (rs_zone)
  );

  // Corrector
  logic        lms_copy_req;
  logic [4:0]  lms_copy_zone;
  logic [95:0] lms_copy_entry;
  logic        lms_copy_ack;
  logic [4:0]  lms_rd_zone;
  logic [95:0] lms_rd_entry;
  logic [13:0] cr_i;
  logic [13:0] cr_q;
  logic        cr_burst;
  logic        cr_first;
  logic [4:0]  cr_zone;

  txf_corrector u_corrector (
    .core_clk       (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .rs_valid       (rs_valid),
    .rs_i           (rs_i),
    .rs_q           (rs_q),
    .rs_burst       (rs_burst),
    .rs_first       (rs_first),
    .rs_zone        (rs_zone),
    .rb_req         (cr_rb_req),
    .rb_write       (east_rb_write),
    .rb_addr        (east_rb_addr),
    .rb_wdata       (east_rb_wdata),
    .rb_ack         (cr_rb_ack),
    .rb_rdata       (cr_rb_rdata),
    .rb_err         (cr_rb_err),
    .lms_copy_req   (lms_copy_req),
    .lms_copy_zone  (lms_copy_zone),
    .lms_copy_entry (lms_copy_entry),
    .lms_copy_ack   (lms_copy_ack),
    .lms_rd_zone    (lms_rd_zone),
    .lms_rd_entry   (lms_rd_entry),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_burst      (dac_burst),
    .cr_i           (cr_i),
    .cr_q           (cr_q),
    .cr_burst       (cr_burst),
    .cr_first       (cr_first),
    .cr_zone        (cr_zone)
  );

  // LMS engine
  txf_lms u_lms (
    .core_clk       (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .cr_i           (cr_i),
    .cr_q           (cr_q),
    .cr_burst       (cr_burst),
    .cr_first       (cr_first),
    .cr_zone        (cr_zone),
    .lb_i           (lb_i),
    .lb_q           (lb_q),
    .lb_valid       (lb_valid),
    .rb_req         (lms_rb_req),
    .rb_write       (east_rb_write),
    .rb_addr        (east_rb_addr),
    .rb_wdata       (east_rb_wdata),
    .rb_ack         (lms_rb_ack),
    .rb_rdata       (lms_rb_rdata),
    .rb_err         (lms_rb_err),
    .lms_copy_req   (lms_copy_req),
    .lms_copy_zone  (lms_copy_zone),
    .lms_copy_entry (lms_copy_entry),
    .lms_copy_ack   (lms_copy_ack),
    .lms_rd_zone    (lms_rd_zone),
    .lms_rd_entry   (lms_rd_entry)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
