// The Farrow stage against its copy that inverts bit 3 of out_q in every cycle without an
// output, each feeding its own first half-band as in the resampler. The half-band takes in_q
// only with in_valid, and out_q agrees whenever out_valid is high, so the half-bands' outputs
// agree in every cycle. The stages after it then see the same inputs. Both copies run on the
// resampler's gated clock, which is the clock here.
module farrow_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        in_valid,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic        in_burst,
  input logic        in_first,
  input logic [4:0]  in_zone
);

  logic started = 1'b0;
  logic rst;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        f_valid_a;
  logic [15:0] f_i_a;
  logic [15:0] f_q_a;
  logic        f_burst_a;
  logic        f_first_a;
  logic [4:0]  f_zone_a;
  logic        f_valid_b;
  logic [15:0] f_i_b;
  logic [15:0] f_q_b;
  logic        f_burst_b;
  logic        f_first_b;
  logic [4:0]  f_zone_b;

  txf_farrow u_design (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_burst  (in_burst),
    .in_first  (in_first),
    .in_zone   (in_zone),
    .out_valid (f_valid_a),
    .out_i     (f_i_a),
    .out_q     (f_q_a),
    .out_burst (f_burst_a),
    .out_first (f_first_a),
    .out_zone  (f_zone_a)
  );

  mutant_farrow u_mutant (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_burst  (in_burst),
    .in_first  (in_first),
    .in_zone   (in_zone),
    .out_valid (f_valid_b),
    .out_i     (f_i_b),
    .out_q     (f_q_b),
    .out_burst (f_burst_b),
    .out_first (f_first_b),
    .out_zone  (f_zone_b)
  );

  logic        g_valid_a;
  logic [15:0] g_i_a;
  logic [15:0] g_q_a;
  logic        g_burst_a;
  logic        g_first_a;
  logic [4:0]  g_zone_a;
  logic        g_valid_b;
  logic [15:0] g_i_b;
  logic [15:0] g_q_b;
  logic        g_burst_b;
  logic        g_first_b;
  logic [4:0]  g_zone_b;

  txf_halfband #(
    .NTAP (txf_pkg::HB1_UNIQUE),
    .COEF (txf_pkg::HB1_COEF),
    .HALF (2)
  ) u_hb_design (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (f_valid_a),
    .in_i      (f_i_a),
    .in_q      (f_q_a),
    .in_burst  (f_burst_a),
    .in_first  (f_first_a),
    .in_zone   (f_zone_a),
    .out_valid (g_valid_a),
    .out_i     (g_i_a),
    .out_q     (g_q_a),
    .out_burst (g_burst_a),
    .out_first (g_first_a),
    .out_zone  (g_zone_a)
  );

  txf_halfband #(
    .NTAP (txf_pkg::HB1_UNIQUE),
    .COEF (txf_pkg::HB1_COEF),
    .HALF (2)
  ) u_hb_mutant (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (f_valid_b),
    .in_i      (f_i_b),
    .in_q      (f_q_b),
    .in_burst  (f_burst_b),
    .in_first  (f_first_b),
    .in_zone   (f_zone_b),
    .out_valid (g_valid_b),
    .out_i     (g_i_b),
    .out_q     (g_q_b),
    .out_burst (g_burst_b),
    .out_first (g_first_b),
    .out_zone  (g_zone_b)
  );

`ifdef CONTROL
  // Zero samples keep the control's search short; its change shows at the first output
  always_comb begin
    assume (in_i == 16'd0 && in_q == 16'd0);
  end
`endif

  logic differed;

  always_ff @(posedge clk) begin
    differed <= f_q_a != f_q_b;
  end

  // The adder trees of the half-band's odd branch
  for (genvar g = 0; g < 7; g++) begin : g_sum_b
    always_comb begin
      if (started) begin
        assert (u_hb_design.gen_b[g].acc == u_hb_mutant.gen_b[g].acc);
      end
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_sum_c
    always_comb begin
      if (started) begin
        assert (u_hb_design.gen_c[g].acc == u_hb_mutant.gen_c[g].acc);
      end
    end
  end

  always_comb begin
    if (started) begin
      // The copies' state, which the mutation does not reach, stays equal
      assert (u_design.hist_i == u_mutant.hist_i && u_design.hist_q == u_mutant.hist_q);
      assert (u_design.flag_count == u_mutant.flag_count && u_design.flag_line == u_mutant.flag_line);
      assert (u_design.zone_now == u_mutant.zone_now && u_design.lead == u_mutant.lead);
      assert (u_design.cycle == u_mutant.cycle && u_design.lead_in == u_mutant.lead_in);
      assert (u_design.start == u_mutant.start && u_design.fire == u_mutant.fire);
      assert (u_design.gen_phase.phase == u_mutant.gen_phase.phase && u_design.read_phase == u_mutant.read_phase);
      assert (u_design.s1_bc == u_mutant.s1_bc && u_design.s1_ad == u_mutant.s1_ad && u_design.s1_a == u_mutant.s1_a);
      assert (u_design.s2_fifteen == u_mutant.s2_fifteen && u_design.s2_rest == u_mutant.s2_rest);
      assert (u_design.s3_h == u_mutant.s3_h && u_design.s4_high == u_mutant.s4_high);
      assert (u_design.s4_mid == u_mutant.s4_mid && u_design.s4_low == u_mutant.s4_low);
      assert (u_design.s5_sum == u_mutant.s5_sum);
      assert (u_design.s6_out == u_mutant.s6_out && u_design.s7_i == u_mutant.s7_i);
      assert (u_design.emit_line == u_mutant.emit_line && u_design.burst_line == u_mutant.burst_line);
      assert (u_design.first_line == u_mutant.first_line);
      assert (f_valid_a == f_valid_b && f_i_a == f_i_b && f_burst_a == f_burst_b);
      assert (f_first_a == f_first_b && f_zone_a == f_zone_b);
      if (f_valid_a) begin
        assert (f_q_a == f_q_b);
      end
      assert (u_hb_design.hist_i == u_hb_mutant.hist_i && u_hb_design.hist_q == u_hb_mutant.hist_q);
      assert (u_hb_design.zone_next == u_hb_mutant.zone_next);
      assert (u_hb_design.valid_line == u_hb_mutant.valid_line);
      assert (u_hb_design.burst_line == u_hb_mutant.burst_line && u_hb_design.first_line == u_hb_mutant.first_line);
      for (int t = 0; t < txf_pkg::HB1_UNIQUE; t++) begin
        assert (u_hb_design.pair[t] == u_hb_mutant.pair[t]);
      end
      assert (u_hb_design.odd_sum == u_hb_mutant.odd_sum && u_hb_design.odd_sat == u_hb_mutant.odd_sat);
      assert (u_hb_design.odd_i == u_hb_mutant.odd_i);
`ifdef COVER
      // a nonzero Q sample taken by the half-band right after a cycle in which the copies'
      // out_q differed
      cover (f_valid_a && f_q_a != 16'd0 && differed);
`else
      assert (g_valid_a == g_valid_b && g_i_a == g_i_b && g_q_a == g_q_b);
      assert (g_burst_a == g_burst_b && g_first_a == g_first_b && g_zone_a == g_zone_b);
`endif
    end
  end

endmodule
