// Mask filter: 48-tap polyphase interpolator by 4 in LANES lanes, burst gain, coefficient store
// LAT_MF = LANES + 48/LANES + 12 cycles from slot_start with slot_first to mf_valid with mf_first (26 at 8 lanes)
//
// A control chain carries each slot strobe from lane to lane, one cycle a
// lane, and on past the last lane to the output sequencer. Symbols move east
// through the lanes' taps, coefficients come from the macro beside each group
// of lanes, and the phase sums leave the last lane's cascade adder into the
// gain stage. Sample a[4j+p] is on mf_i/mf_q exactly LAT_MF + j*S + p*T cycles
// after slot j starts, and each lane group is clocked only around bursts.
module txf_mask_filter #(
  parameter int LANES = txf_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_start,
  input  logic [11:0] slot_sym_i,
  input  logic [11:0] slot_sym_q,
  input  logic        slot_first,
  input  logic        slot_burst,
  input  logic [4:0]  burst_set,
  input  logic [4:0]  burst_zone,
  input  logic [10:0] burst_gain,
  input  logic        burst_active,
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  output logic        mf_valid,
  output logic [15:0] mf_i,
  output logic [15:0] mf_q,
  output logic        mf_burst,
  output logic        mf_first,
  output logic [4:0]  mf_zone,
  output logic [19:0] coef_valid
);

  localparam int S = 192 / LANES;
  localparam int T = 48 / LANES;
  localparam int G = LANES / 4;
  localparam int TW = $clog2(T);
  localparam int CTL_LEN = LANES + T + 11;
  localparam int TAIL = 2 * S + 16;

  if (LANES != 4 && LANES != 8 && LANES != 12) begin : g_lanes_check
    $error("LANES must be 4, 8 or 12");
  end

  // Slot inputs. The symbol is delayed to lane 0's shift, two cycles after its
  // strobe, and is never held, because a release may cut the idle slot before it
  // so that the two strobes come only a cycle apart.
  logic [11:0] in_sym_i;
  logic [11:0] in_sym_q;
  logic [2:0][11:0] sym_pipe_i;
  logic [2:0][11:0] sym_pipe_q;
  logic [4:0]  in_set;
  logic [4:0]  zone_hold;
  logic [10:0] gain_hold;
  logic [10:0] gain_near;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_sym_i <= '0;
      in_sym_q <= '0;
      sym_pipe_i <= '0;
      sym_pipe_q <= '0;
      in_set <= '0;
      zone_hold <= '0;
      gain_hold <= '0;
      gain_near <= '0;
    end else begin
      if (slot_start) begin
        in_sym_i <= slot_sym_i;
        in_sym_q <= slot_sym_q;
      end
      if (slot_start && slot_first) begin
        in_set <= burst_set;
        zone_hold <= burst_zone;
        gain_hold <= burst_gain;
      end
      gain_near <= gain_hold;
      sym_pipe_i <= {sym_pipe_i[1:0], in_sym_i};
      sym_pipe_q <= {sym_pipe_q[1:0], in_sym_q};
    end
  end

  // Control chain, one stage a lane
  logic [CTL_LEN-1:0] ctl_start;
  logic [CTL_LEN-1:0] ctl_first;
  logic [CTL_LEN-1:0] ctl_burst;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctl_start <= '0;
      ctl_first <= '0;
      ctl_burst <= '0;
    end else begin
      ctl_start <= {ctl_start[CTL_LEN-2:0], slot_start};
      ctl_first <= {ctl_first[CTL_LEN-2:0], slot_start && slot_first};
      ctl_burst <= {ctl_burst[CTL_LEN-2:0], slot_start && slot_burst};
    end
  end

  // Group clocks, opened a cycle ahead of the group's first strobe of a burst slot
  logic [3:0] grp_clk;
  logic [3:0] grp_pre;
  logic [3:0] grp_pre_first;
  logic [3:0] grp_pre_burst;

  for (genvar m = 0; m < 4; m++) begin : g_gate
    logic [7:0] busy;
    logic       enable;

    assign grp_pre[m] = ctl_start[m*G];
    assign grp_pre_first[m] = ctl_first[m*G];
    assign grp_pre_burst[m] = ctl_burst[m*G];

    always_ff @(posedge core_clk) begin
      if (rst) begin
        busy <= '0;
      end else if (grp_pre_burst[m]) begin
        busy <= 8'(TAIL);
      end else if (busy != '0) begin
        busy <= busy - 8'd1;
      end
    end

    assign enable = rst || busy != '0;

    txf_clock_gate u_gate (
      .clk     (core_clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (grp_clk[m])
    );
  end

  // Coefficient store
  logic [LANES-1:0][15:0] coef_i;
  logic [LANES-1:0][15:0] coef_q;

  txf_coef_store #(
    .LANES (LANES)
  ) u_store (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .grp_clk       (grp_clk),
    .grp_pre       (grp_pre),
    .grp_pre_first (grp_pre_first),
    .grp_pre_burst (grp_pre_burst),
    .rel_set       (in_set),
    .burst_active  (burst_active),
    .burst_set     (burst_set),
    .burst_release (slot_start && slot_first),
    .rb_req        (rb_req),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack),
    .rb_rdata      (rb_rdata),
    .rb_err        (rb_err),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .coef_valid    (coef_valid)
  );

  // Lanes
  logic [LANES-1:0][11:0] hand_i;
  logic [LANES-1:0][11:0] hand_q;
  logic [LANES-1:0][23:0] casc_i;
  logic [LANES-1:0][23:0] casc_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [11:0] west_sym_i;
    logic [11:0] west_sym_q;
    logic [23:0] west_casc_i;
    logic [23:0] west_casc_q;

    if (l == 0) begin : g_head
      assign west_sym_i = sym_pipe_i[2];
      assign west_sym_q = sym_pipe_q[2];
      assign west_casc_i = '0;
      assign west_casc_q = '0;
    end else begin : g_body
      assign west_sym_i = hand_i[l-1];
      assign west_sym_q = hand_q[l-1];
      assign west_casc_i = casc_i[l-1];
      assign west_casc_q = casc_q[l-1];
    end

    txf_mf_lane #(
      .TAPS_LANE    (T),
      .CASCADE_HEAD (l == 0)
    ) u_lane (
      .clk       (grp_clk[l/G]),
      .rst       (rst),
      .strobe    (ctl_start[l+1]),
      .sym_in_i  (west_sym_i),
      .sym_in_q  (west_sym_q),
      .sym_out_i (hand_i[l]),
      .sym_out_q (hand_q[l]),
      .coef_i    (coef_i[l]),
      .coef_q    (coef_q[l]),
      .casc_in_i (west_casc_i),
      .casc_in_q (west_casc_q),
      .casc_i    (casc_i[l]),
      .casc_q    (casc_q[l])
    );
  end

  // Gain
  txf_mf_gain u_gain (
    .clk  (core_clk),
    .rst  (rst),
    .y_i  (casc_i[LANES-1]),
    .y_q  (casc_q[LANES-1]),
    .gain (gain_near),
    .a_i  (mf_i),
    .a_q  (mf_q)
  );

  // Output sequence: four samples a slot, T cycles apart
  logic          out_start;
  logic          out_first;
  logic          out_burst;
  logic [TW-1:0] out_tap;
  logic [1:0]    out_phase;
  logic          out_run;

  assign out_start = ctl_start[CTL_LEN-1];
  assign out_first = ctl_first[CTL_LEN-1];
  assign out_burst = ctl_burst[CTL_LEN-1];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_tap <= '0;
      out_phase <= '0;
      out_run <= 1'b0;
      mf_valid <= 1'b0;
      mf_first <= 1'b0;
      mf_burst <= 1'b0;
      mf_zone <= '0;
    end else begin
      if (out_start) begin
        out_tap <= '0;
        out_phase <= '0;
        out_run <= 1'b1;
      end else if (out_run && out_tap == TW'(T - 1)) begin
        out_tap <= '0;
        out_phase <= out_phase + 2'd1;
        out_run <= out_phase != 2'd3;
      end else if (out_run) begin
        out_tap <= out_tap + TW'(1);
      end
      mf_valid <= out_start || (out_run && out_tap == TW'(T - 1) && out_phase != 2'd3);
      mf_first <= out_first;
      if (out_start) begin
        mf_burst <= out_burst;
      end
      if (out_first) begin
        mf_zone <= zone_hold;
      end
    end
  end

endmodule
