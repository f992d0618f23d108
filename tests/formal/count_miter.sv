// The mask filter against its copy in which bit 6 of group 0's gate count is inverted at every
// step down. Both copies see the same inputs, which need no assumption here. The copy counts
// 64, 127, 62, 125 and so on down to 65 and 0, so an odd count n of the design is n + 64 in
// the copy and an even one is the same, and every group's clock enable must agree in every
// cycle. The count reaches nothing but the enable, so the copies' registers then agree too.
module count_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        slot_start,
  input logic [11:0] slot_sym_i,
  input logic [11:0] slot_sym_q,
  input logic        slot_first,
  input logic        slot_burst,
  input logic [4:0]  burst_set,
  input logic [4:0]  burst_zone,
  input logic [10:0] burst_gain,
  input logic        burst_active,
  input logic        rb_req,
  input logic        rb_write,
  input logic [11:0] rb_addr,
  input logic [31:0] rb_wdata
);

  logic started = 1'b0;
  logic rst;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  txf_mask_filter u_design (
    .core_clk     (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slot_start   (slot_start),
    .slot_sym_i   (slot_sym_i),
    .slot_sym_q   (slot_sym_q),
    .slot_first   (slot_first),
    .slot_burst   (slot_burst),
    .burst_set    (burst_set),
    .burst_zone   (burst_zone),
    .burst_gain   (burst_gain),
    .burst_active (burst_active),
    .rb_req       (rb_req),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (),
    .rb_rdata     (),
    .rb_err       (),
    .mf_valid     (),
    .mf_i         (),
    .mf_q         (),
    .mf_burst     (),
    .mf_first     (),
    .mf_zone      (),
    .coef_valid   ()
  );

  mutant_mask_filter u_mutant (
    .core_clk     (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slot_start   (slot_start),
    .slot_sym_i   (slot_sym_i),
    .slot_sym_q   (slot_sym_q),
    .slot_first   (slot_first),
    .slot_burst   (slot_burst),
    .burst_set    (burst_set),
    .burst_zone   (burst_zone),
    .burst_gain   (burst_gain),
    .burst_active (burst_active),
    .rb_req       (rb_req),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (),
    .rb_rdata     (),
    .rb_err       (),
    .mf_valid     (),
    .mf_i         (),
    .mf_q         (),
    .mf_burst     (),
    .mf_first     (),
    .mf_zone      (),
    .coef_valid   ()
  );

  logic [7:0] count;

  assign count = u_design.g_gate[0].busy;

  always_comb begin
    if (started) begin
      assert (u_design.ctl_burst == u_mutant.ctl_burst);
`ifndef CONTROL
      assert (u_mutant.g_gate[0].busy == (count[0] ? count + 8'd64 : count));
`endif
      assert (u_design.g_gate[1].busy == u_mutant.g_gate[1].busy);
      assert (u_design.g_gate[2].busy == u_mutant.g_gate[2].busy);
      assert (u_design.g_gate[3].busy == u_mutant.g_gate[3].busy);
`ifdef COVER
      // the copy's count at 65, a step before the clock stops
      cover (u_mutant.g_gate[0].busy == 8'd65 && !u_design.grp_pre_burst[0]);
`else
      assert (u_design.g_gate[0].enable == u_mutant.g_gate[0].enable);
      assert (u_design.g_gate[1].enable == u_mutant.g_gate[1].enable);
      assert (u_design.g_gate[2].enable == u_mutant.g_gate[2].enable);
      assert (u_design.g_gate[3].enable == u_mutant.g_gate[3].enable);
`endif
    end
  end

endmodule
