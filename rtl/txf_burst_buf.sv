// Burst buffer and scheduler; release edge to slot_first: LAT_SCHED = 5 cycles
module txf_burst_buf #(
  parameter int LANES = txf_pkg::LANES
) (
  // Modem side, mdm_clk
  input  logic        mdm_clk,
  input  logic        mdm_xrst,
  input  logic        mdm_link_locked,
  input  logic        mdm_rst_req,
  input  logic [63:0] sym_tdata,
  input  logic        sym_tvalid,
  input  logic        sym_tlast,
  output logic        sym_tready,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  // Core side, core_clk
  input  logic        core_clk,
  input  logic        rst,
  input  logic        core_xrst,
  input  logic        core_link_locked,
  input  logic [31:0] net_time,
  input  logic [19:0] coef_valid,

  // Register slave
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  // Slots to the mask filter
  output logic        slot_start,
  output logic [11:0] slot_sym_i,
  output logic [11:0] slot_sym_q,
  output logic        slot_first,
  output logic        slot_burst,
  output logic [4:0]  burst_set,
  output logic [4:0]  burst_zone,
  output logic [10:0] burst_gain,
  output logic        burst_active,

  // Scan
  input  logic        scan_en
);

  logic [7:0]   hand_tgl;
  logic [1:0]   done_tgl;
  logic [19:0]  info;
  logic [7:0]   ret_tgl;
  logic [1:0]   ack_tgl;

  logic [7:0]   mem_wen;
  logic [6:0]   mem_waddr;
  logic [63:0]  mem_wdata;
  logic [7:0]   mem_ren;
  logic [6:0]   mem_raddr;
  logic [511:0] mem_rdata;

  logic         fifo_valid;
  logic [63:0]  fifo_data;
  logic         fifo_pop;

  logic         stream_bank;
  logic [1:0]   stream_ok;
  logic [19:0]  stream_info;
  logic [8:0]   head_last;
  logic         take_release;
  logic         take_drop;
  logic         read_next;
  logic [63:0]  read_word;
  logic         release_busy;
  logic         drain_ok;
  logic [10:0]  head_len;
  logic [4:0]   head_set;
  logic [4:0]   head_zone;
  logic [10:0]  head_gain;

  // Modem side
  txf_bank_write u_write (
    .clk         (mdm_clk),
    .xrst        (mdm_xrst),
    .link_locked (mdm_link_locked),
    .rst_req     (mdm_rst_req),
    .sym_tdata   (sym_tdata),
    .sym_tvalid  (sym_tvalid),
    .sym_tlast   (sym_tlast),
    .sym_tready  (sym_tready),
    .ret_tgl     (ret_tgl),
    .ack_tgl     (ack_tgl),
    .hand_tgl    (hand_tgl),
    .done_tgl    (done_tgl),
    .info        (info),
    .mem_wen     (mem_wen),
    .mem_waddr   (mem_waddr),
    .mem_wdata   (mem_wdata)
  );

  txf_desc_fifo u_desc_fifo (
    .wclk       (mdm_clk),
    .wrst       (mdm_xrst),
    .w_allow    (~mdm_link_locked),
    .w_close    (mdm_rst_req),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .rclk       (core_clk),
    .rrst       (core_xrst),
    .r_pop      (fifo_pop),
    .r_valid    (fifo_valid),
    .r_data     (fifo_data)
  );

  // Two banks of four macros
  for (genvar m = 0; m < 8; m++) begin : g_mem
    txf_sram_rf128x64 u_ram (
      .wclk    (mdm_clk),
      .wen     (mem_wen[m]),
      .waddr   (mem_waddr),
      .wdata   (mem_wdata),
      .rclk    (core_clk),
      .ren     (mem_ren[m]),
      .raddr   (mem_raddr),
      .rdata   (mem_rdata[m*64 +: 64]),
      .test_en (scan_en)
    );
  end

  // Core side
  txf_bank_read u_read (
    .clk          (core_clk),
    .xrst         (core_xrst),
    .hand_tgl     (hand_tgl),
    .done_tgl     (done_tgl),
    .info         (info),
    .ret_tgl      (ret_tgl),
    .ack_tgl      (ack_tgl),
    .stream_bank  (stream_bank),
    .stream_ok    (stream_ok),
    .stream_info  (stream_info),
    .take_release (take_release),
    .take_drop    (take_drop),
    .release_last (head_last),
    .read_next    (read_next),
    .read_word    (read_word),
    .mem_ren      (mem_ren),
    .mem_raddr    (mem_raddr),
    .mem_rdata    (mem_rdata)
  );

  txf_scheduler u_sched (
    .clk          (core_clk),
    .rst          (rst),
    .xrst         (core_xrst),
    .net_time     (net_time),
    .coef_valid   (coef_valid),
    .link_locked  (core_link_locked),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop),
    .stream_bank  (stream_bank),
    .stream_ok    (stream_ok),
    .stream_info  (stream_info),
    .take_release (take_release),
    .take_drop    (take_drop),
    .head_last    (head_last),
    .release_busy (release_busy),
    .drain_ok     (drain_ok),
    .burst_active (burst_active),
    .head_len     (head_len),
    .head_set     (head_set),
    .head_zone    (head_zone),
    .head_gain    (head_gain),
    .rb_req       (rb_req),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .rb_err       (rb_err)
  );

  txf_slot_gen #(.LANES(LANES)) u_slots (
    .clk          (core_clk),
    .rst          (rst),
    .release_now  (take_release),
    .head_len     (head_len),
    .head_set     (head_set),
    .head_zone    (head_zone),
    .head_gain    (head_gain),
    .release_busy (release_busy),
    .drain_ok     (drain_ok),
    .read_next    (read_next),
    .read_word    (read_word),
    .slot_start   (slot_start),
    .slot_sym_i   (slot_sym_i),
    .slot_sym_q   (slot_sym_q),
    .slot_first   (slot_first),
    .slot_burst   (slot_burst),
    .burst_set    (burst_set),
    .burst_zone   (burst_zone),
    .burst_gain   (burst_gain),
    .burst_active (burst_active)
  );

endmodule
