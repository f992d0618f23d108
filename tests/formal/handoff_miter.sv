// Lane 4 of the mask filter against a copy whose handoff register loads in every cycle, not
// only at a shift. Both run on group 2's clock with lane 4's strobe and take any symbols from
// the west, and their handoff registers must agree whenever lane 5 shifts, the only time lane
// 5 reads them. That holds because lane 5 shifts exactly one group clock edge after a shift
// of lane 4, which the counters, the gate count and the slot phase below pin down. The slot
// generator and the scheduler's part are as in zone_miter.
module handoff_miter (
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
  input logic [31:0] rb_wdata,
  input logic [11:0] west_i,
  input logic [11:0] west_q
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

  // Lane 4 twice, as designed and with the mutated handoff register, on group 2's clock and
  // lane 4's strobe, with any symbols from the west
  logic [11:0] design_east_i;
  logic [11:0] design_east_q;
  logic [11:0] east_i;
  logic [11:0] east_q;

  txf_mf_lane #(
    .TAPS_LANE    (6),
    .CASCADE_HEAD (1'b0)
  ) u_lane (
    .clk       (u_design.grp_clk[2]),
    .rst       (rst),
    .strobe    (u_design.ctl_start[5]),
    .sym_in_i  (west_i),
    .sym_in_q  (west_q),
    .sym_out_i (design_east_i),
    .sym_out_q (design_east_q),
    .coef_i    ('0),
    .coef_q    ('0),
    .casc_in_i ('0),
    .casc_in_q ('0),
    .casc_i    (),
    .casc_q    ()
  );

  mutant_mf_lane #(
    .TAPS_LANE    (6),
    .CASCADE_HEAD (1'b0)
  ) u_mutant (
    .clk       (u_design.grp_clk[2]),
    .rst       (rst),
    .strobe    (u_design.ctl_start[5]),
    .sym_in_i  (west_i),
    .sym_in_q  (west_q),
    .sym_out_i (east_i),
    .sym_out_q (east_q),
    .coef_i    ('0),
    .coef_q    ('0),
    .casc_in_i ('0),
    .casc_in_q ('0),
    .casc_i    (),
    .casc_q    ()
  );

  // Lane 5 loads its taps from lane 4 only here
  logic clocked;
  logic take;

  assign clocked = u_design.g_gate[2].enable;
  assign take = !rst && clocked && u_design.g_lane[5].u_lane.shift;

  // Lane 4's counters before group 2's latest clock edge, and whether lane 4 shifted there
  logic [2:0] prev_sel = '0;
  logic [1:0] prev_phase = '0;
  logic       prev_shift;
  logic       fresh = 1'b1;

  assign prev_shift = prev_sel == 3'd5 && prev_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_sel <= '0;
      prev_phase <= '0;
      fresh <= 1'b1;
    end else if (clocked) begin
      prev_sel <= u_design.g_lane[4].u_lane.tap_sel;
      prev_phase <= u_design.g_lane[4].u_lane.phase;
      fresh <= 1'b0;
    end
  end

  // Operation counters of lanes 4 and 5 as positions 0 to 23 in the slot, 23 the shift
  logic [2:0] sel4;
  logic [1:0] phase4;
  logic [2:0] sel5;
  logic [1:0] phase5;
  logic [4:0] pos4;
  logic [4:0] pos5;
  logic [7:0] busy;
  logic       just_strobed;

  assign sel4 = u_design.g_lane[4].u_lane.tap_sel;
  assign phase4 = u_design.g_lane[4].u_lane.phase;
  assign sel5 = u_design.g_lane[5].u_lane.tap_sel;
  assign phase5 = u_design.g_lane[5].u_lane.phase;
  assign busy = u_design.g_gate[2].busy;
  assign pos4 = 5'(phase4) * 5'd6 + 5'(sel4);
  assign pos5 = 5'(phase5) * 5'd6 + 5'(sel5);
  assign just_strobed = sel4 == 3'd4 && phase4 == 2'd3 && u_design.ctl_start[6];

  // The gate opens with lane 4's strobe and stops 64 cycles after the group's last burst strobe,
  // with lane 4 at position 13 and lane 5 at 12. Strobes that reload nothing come at the slot
  // pitch from the last one that did.
  always_comb begin
    if (started) begin
      assert (u_mutant.tap_i == u_lane.tap_i && u_mutant.tap_q == u_lane.tap_q);
      assert (u_lane.tap_sel == sel4 && u_lane.phase == phase4);
      assert (u_mutant.tap_sel == sel4 && u_mutant.phase == phase4);
      if (prev_shift) begin
        assert (east_i == design_east_i && east_q == design_east_q);
      end
      assert (busy <= 8'd64);
      if (busy == 8'd64) begin
        assert (u_design.ctl_start[5]);
      end
      if (busy != 8'd0 && busy != 8'd64) begin
        assert (pos4 == 5'((8'd85 - busy) % 8'd24));
      end
      if (busy != 8'd0 && busy != 8'd64 && !release_busy && !(slot_start && slot_first) && u_design.ctl_first[4:0] == '0) begin
        assert ((busy + 8'(u_slots.phase)) % 8'd24 == 8'd22);
      end
      for (int k = 0; k < 5; k++) begin
        if (u_design.ctl_start[k] && !u_design.ctl_burst[k] && busy > 8'(5 - k)) begin
          assert ((busy - 8'(5 - k)) % 8'd24 == 8'd16);
        end
      end
      if (slot_start && !slot_burst && busy > 8'd6) begin
        assert ((busy - 8'd6) % 8'd24 == 8'd16);
      end
      if (!fresh && busy == 8'd0) begin
        assert (pos4 == 5'd13 && pos5 == 5'd12);
      end
      if (fresh) begin
        assert (sel4 == '0 && phase4 == '0 && sel5 == '0 && phase5 == '0);
      end else if (!just_strobed) begin
        assert (sel5 == prev_sel && phase5 == prev_phase);
      end
      if (take) begin
        assert (prev_shift);
      end
`ifdef COVER
      cover (take);
`else
      if (take) begin
        assert (east_i == design_east_i && east_q == design_east_q);
      end
`endif
    end
  end

endmodule
