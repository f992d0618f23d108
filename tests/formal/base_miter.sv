// The coefficient store against its copy in which group 1 takes the slot base at every slot
// strobe, not only at a burst's first. Both copies see the same strobes from the mask
// filter's control chain, fed by the slot generator, and the same register traffic. The macro
// ports of every group must agree in every cycle: the macros then hold and return the same
// words. The scheduler's part is assumed as in zone_miter.
module base_miter (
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
  logic             ack;
  logic [31:0]      rdata;
  logic             err;
  logic [19:0]      valid;

  mutant_coef_store #(
    .LANES (8)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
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
    .rb_ack        (ack),
    .rb_rdata      (rdata),
    .rb_err        (err),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .coef_valid    (valid)
  );

  // Register side and set map, which the mutation does not reach
  always_comb begin
    if (started) begin
      assert (u_design.u_store.slot_map == u_mutant.slot_map && u_design.u_store.spare == u_mutant.spare);
      assert (u_design.u_store.commit_pending == u_mutant.commit_pending);
      assert (u_design.u_store.commit_set == u_mutant.commit_set);
      assert (u_design.u_store.write_pending == u_mutant.write_pending);
      assert (u_design.u_store.write_macro == u_mutant.write_macro);
      assert (u_design.u_store.write_word == u_mutant.write_word);
      assert (u_design.u_store.holding == u_mutant.holding);
      assert (u_design.u_store.req_valid == u_mutant.req_valid && u_design.u_store.req_write == u_mutant.req_write);
      assert (u_design.u_store.req_addr == u_mutant.req_addr && u_design.u_store.req_wdata == u_mutant.req_wdata);
      assert (u_design.rb_ack == ack && u_design.rb_rdata == rdata && u_design.rb_err == err);
      assert (u_design.coef_valid == valid);
    end
  end

  // Fetch sequencers and macro ports of every group
  for (genvar m = 0; m < 4; m++) begin : g_check
    always_comb begin
      if (started) begin
        assert (u_design.u_store.g_grp[m].read_ptr == u_mutant.g_grp[m].read_ptr);
        assert (u_design.u_store.g_grp[m].pos == u_mutant.g_grp[m].pos);
        assert (u_design.u_store.g_grp[m].burst == u_mutant.g_grp[m].burst);
        assert (u_design.u_store.g_grp[m].ram_ce == u_mutant.g_grp[m].ram_ce);
        assert (u_design.u_store.g_grp[m].ram_we == u_mutant.g_grp[m].ram_we);
        assert (u_design.u_store.g_grp[m].ram_addr == u_mutant.g_grp[m].ram_addr);
        assert (u_design.u_store.g_grp[m].rvalid == u_mutant.g_grp[m].rvalid);
        if (m != 1) begin
          assert (u_design.u_store.g_grp[m].base == u_mutant.g_grp[m].base);
        end
      end
    end
  end

`ifdef COVER
  // a later slot of a burst whose set lies in another slot than set 0's
  always_comb begin
    cover (started && u_design.grp_pre[1] && !u_design.grp_pre_first[1] && u_design.u_store.g_grp[1].burst
           && u_design.u_store.g_grp[0].base != 8'd0);
  end
`endif

endmodule
