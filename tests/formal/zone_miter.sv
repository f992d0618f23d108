// The mask filter against its copy that loads mf_zone in every cycle but a first one, fed by the
// slot generator. The resampler takes mf_zone only with a valid first sample, so the zones must
// agree there. The scheduler releases a burst only when the previous drain allows it, never
// while the release pipeline is busy, and only with a length from 1 to 1,024, which it holds
// until the slot generator has taken it.
module zone_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        release_now,
  input logic [10:0] head_len,
  input logic [4:0]  head_set,
  input logic [4:0]  head_zone,
  input logic [10:0] head_gain,
  input logic [63:0] read_word,
  input logic        rb_req,
  input logic        rb_write,
  input logic [11:0] rb_addr,
  input logic [31:0] rb_wdata
);

  logic        started = 1'b0;
  logic        rst;
  logic        release_busy;
  logic        drain_ok;
  logic        read_next;
  logic        slot_start;
  logic [11:0] slot_sym_i;
  logic [11:0] slot_sym_q;
  logic        slot_first;
  logic        slot_burst;
  logic [4:0]  burst_set;
  logic [4:0]  burst_zone;
  logic [10:0] burst_gain;
  logic        burst_active;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  txf_slot_gen u_slots (
    .clk          (clk),
    .rst          (rst),
    .release_now  (release_now),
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

  always_comb begin
    if (release_now) begin
      assume (drain_ok && !release_busy);
    end
    if (release_now || release_busy) begin
      assume (head_len >= 11'd1 && head_len <= 11'd1024);
    end
  end

  logic       valid_a;
  logic       first_a;
  logic [4:0] zone_a;
  logic       valid_b;
  logic       first_b;
  logic [4:0] zone_b;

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
    .mf_valid     (valid_a),
    .mf_i         (),
    .mf_q         (),
    .mf_burst     (),
    .mf_first     (first_a),
    .mf_zone      (zone_a),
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
    .mf_valid     (valid_b),
    .mf_i         (),
    .mf_q         (),
    .mf_burst     (),
    .mf_first     (first_b),
    .mf_zone      (zone_b),
    .coef_valid   ()
  );

  // The copies' own control state, which the mutation does not reach, stays equal
  always_comb begin
    if (started) begin
      assert (u_design.ctl_start == u_mutant.ctl_start && u_design.ctl_first == u_mutant.ctl_first);
      assert (u_design.out_tap == u_mutant.out_tap && u_design.out_phase == u_mutant.out_phase);
      assert (u_design.out_run == u_mutant.out_run && u_design.zone_hold == u_mutant.zone_hold);
      assert (valid_a == valid_b && first_a == first_b);
`ifdef COVER
      cover (valid_a && first_a && zone_a == 5'd19);
`elsif EVERY_CYCLE
      assert (zone_a == zone_b);
`else
      if (valid_a && first_a) begin
        assert (zone_a == zone_b);
      end
`endif
    end
  end

endmodule
