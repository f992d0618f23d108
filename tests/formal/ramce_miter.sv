// The coefficient store against its copy whose group 1 macro enable leaves reset high, both
// fed by the mask filter's strobes and group clocks. After a reset the copy reads word 0 of
// macro 1, and its rvalid is high in the cycle after the first edge out of reset, when group
// 1's clock is shut. The macro's read register then differs until a read that both copies
// make, and word_new takes it only after such a read, so the group's coefficients agree in
// every cycle. The copies start equal and the state is compared in every step, so that the
// solver can substitute the equal registers. Group 1's macro words are compared one by one.
module ramce_miter (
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
  logic after_reset = 1'b0;
  logic second = 1'b0;
  logic rst;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    after_reset <= rst;
    second <= after_reset && !rst;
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

  logic [7:0][15:0] coef_i;
  logic [7:0][15:0] coef_q;

  mutant_coef_store #(
    .LANES (8)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .grp_clk       (u_design.grp_clk),
    .grp_pre       (u_design.grp_pre),
    .grp_pre_first (u_design.grp_pre_first),
    .grp_pre_burst (u_design.grp_pre_burst),
    .rel_set       (u_design.in_set),
    .burst_active  (burst_active),
    .burst_set     (burst_set),
    .burst_release (slot_start && slot_first),
    .rb_req        (rb_req),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (),
    .rb_rdata      (),
    .rb_err        (),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .coef_valid    ()
  );

  logic same;

  assign same = u_design.u_store.req_valid == u_mutant.req_valid && u_design.u_store.req_write == u_mutant.req_write
    && u_design.u_store.req_addr == u_mutant.req_addr && u_design.u_store.req_wdata == u_mutant.req_wdata
    && u_design.u_store.holding == u_mutant.holding && u_design.u_store.write_pending == u_mutant.write_pending
    && u_design.u_store.write_macro == u_mutant.write_macro && u_design.u_store.write_word == u_mutant.write_word
    && u_design.u_store.commit_pending == u_mutant.commit_pending && u_design.u_store.commit_set == u_mutant.commit_set
    && u_design.u_store.slot_map == u_mutant.slot_map && u_design.u_store.spare == u_mutant.spare
    && u_design.u_store.coef_valid == u_mutant.coef_valid
    && u_design.u_store.g_grp[1].g_lane[0].delay == u_mutant.g_grp[1].g_lane[0].delay
    && u_design.u_store.g_grp[1].g_lane[1].delay == u_mutant.g_grp[1].g_lane[1].delay
    && u_design.u_store.g_grp[0].base == u_mutant.g_grp[0].base
    && u_design.u_store.g_grp[0].pos == u_mutant.g_grp[0].pos && u_design.u_store.g_grp[0].burst == u_mutant.g_grp[0].burst
    && u_design.u_store.g_grp[2].pos == u_mutant.g_grp[2].pos && u_design.u_store.g_grp[2].burst == u_mutant.g_grp[2].burst
    && u_design.u_store.g_grp[3].pos == u_mutant.g_grp[3].pos && u_design.u_store.g_grp[3].burst == u_mutant.g_grp[3].burst
    && u_design.u_store.g_grp[1].base == u_mutant.g_grp[1].base
    && u_design.u_store.g_grp[1].read_ptr == u_mutant.g_grp[1].read_ptr
    && u_design.u_store.g_grp[1].pos == u_mutant.g_grp[1].pos
    && u_design.u_store.g_grp[1].burst == u_mutant.g_grp[1].burst
    && u_design.u_store.g_grp[1].ram_we == u_mutant.g_grp[1].ram_we
    && u_design.u_store.g_grp[1].ram_addr == u_mutant.g_grp[1].ram_addr
    && u_design.u_store.g_grp[1].pos_d1 == u_mutant.g_grp[1].pos_d1
    && u_design.u_store.g_grp[1].pos_d2 == u_mutant.g_grp[1].pos_d2
    && u_design.u_store.g_grp[1].pos_d3 == u_mutant.g_grp[1].pos_d3
    && u_design.u_store.g_grp[1].word_new == u_mutant.g_grp[1].word_new
    && u_design.u_store.coef_i[3:2] == coef_i[3:2] && u_design.u_store.coef_q[3:2] == coef_q[3:2];

  // The copies start equal
  always_comb begin
    if (!started) begin
      assume (same && u_design.u_store.g_grp[1].ram_ce == u_mutant.g_grp[1].ram_ce);
      assume (u_design.u_store.g_grp[1].rvalid == u_mutant.g_grp[1].rvalid);
      assume (u_design.u_store.g_grp[1].ram_rdata == u_mutant.g_grp[1].ram_rdata);
    end
`ifndef COVER
    assert (same);
`ifndef CONTROL
    if (started) begin
      // Right after a reset edge the group's clock count and the control chain are clear
      if (after_reset) begin
        assert (u_design.g_gate[1].busy == 8'd0 && u_design.ctl_burst == '0);
        assert (!u_design.u_store.g_grp[1].rvalid && !u_mutant.g_grp[1].rvalid);
        assert (!u_design.u_store.g_grp[1].ram_we);
      end else begin
        assert (u_design.u_store.g_grp[1].ram_ce == u_mutant.g_grp[1].ram_ce);
      end
      if (second) begin
        assert (u_design.g_gate[1].busy == 8'd0 && !u_design.u_store.g_grp[1].rvalid);
      end else begin
        assert (u_design.u_store.g_grp[1].rvalid == u_mutant.g_grp[1].rvalid);
      end
      if (u_design.u_store.g_grp[1].rvalid) begin
        assert (u_design.u_store.g_grp[1].ram_rdata == u_mutant.g_grp[1].ram_rdata);
      end
    end
`endif
`endif
  end

  for (genvar a = 0; a < 256; a++) begin : g_word
    always_comb begin
      if (!started) begin
        assume (u_design.u_store.g_grp[1].u_ram.u_macro.mem[a] == u_mutant.g_grp[1].u_ram.u_macro.mem[a]);
      end
`ifndef COVER
      assert (u_design.u_store.g_grp[1].u_ram.u_macro.mem[a] == u_mutant.g_grp[1].u_ram.u_macro.mem[a]);
`endif
    end
  end

`ifdef COVER
  always_comb begin
    cover (second && u_mutant.g_grp[1].rvalid && u_design.u_store.g_grp[1].ram_rdata != u_mutant.g_grp[1].ram_rdata);
  end
`endif

endmodule
