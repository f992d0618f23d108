// The LMS adaptation against its copy whose f_valid comes out of reset high. Both copies see
// the same inputs, which need no assumption. At the first edge after a reset the copy adds the
// reset steps, which are zero, to the reset weights and offsets, unless a start loads them, so
// every register agrees from then on and f_valid agrees from the second edge.
module adapt_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        start,
  input logic [4:0]  shift,
  input logic [7:0]  passes,
  input logic [95:0] start_entry,
  input logic [63:0] ref_rdata0,
  input logic [63:0] ref_rdata1,
  input logic [63:0] lb_rdata0,
  input logic [63:0] lb_rdata1
);

  logic started = 1'b0;
  logic rst;
  logic after_reset = 1'b0;
  logic same;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    after_reset <= rst;
  end

  logic        finished_a;
  logic [95:0] result_a;
  logic        rd_req_a;
  logic [8:0]  rd_word_a;
  logic        finished_b;
  logic [95:0] result_b;
  logic        rd_req_b;
  logic [8:0]  rd_word_b;

  txf_lms_adapt u_design (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .shift       (shift),
    .passes      (passes),
    .start_entry (start_entry),
    .finished    (finished_a),
    .result      (result_a),
    .rd_req      (rd_req_a),
    .rd_word     (rd_word_a),
    .ref_rdata0  (ref_rdata0),
    .ref_rdata1  (ref_rdata1),
    .lb_rdata0   (lb_rdata0),
    .lb_rdata1   (lb_rdata1)
  );

  mutant_lms_adapt u_mutant (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .shift       (shift),
    .passes      (passes),
    .start_entry (start_entry),
    .finished    (finished_b),
    .result      (result_b),
    .rd_req      (rd_req_b),
    .rd_word     (rd_word_b),
    .ref_rdata0  (ref_rdata0),
    .ref_rdata1  (ref_rdata1),
    .lb_rdata0   (lb_rdata0),
    .lb_rdata1   (lb_rdata1)
  );

  // Every register but f_valid, which the mutation reaches
  assign same =
      (u_design.a_valid == u_mutant.a_valid && u_design.a_vec_i == u_mutant.a_vec_i && u_design.a_vec_q == u_mutant.a_vec_q) &&
      (u_design.a_xi == u_mutant.a_xi && u_design.a_xq == u_mutant.a_xq && u_design.b_i == u_mutant.b_i) &&
      (u_design.b_q == u_mutant.b_q && u_design.bh_carry_i == u_mutant.bh_carry_i && u_design.bh_carry_q == u_mutant.bh_carry_q) &&
      (u_design.bh_cin_i == u_mutant.bh_cin_i && u_design.bh_cin_q == u_mutant.bh_cin_q && u_design.bh_sum_i == u_mutant.bh_sum_i) &&
      (u_design.bh_sum_q == u_mutant.bh_sum_q && u_design.bh_valid == u_mutant.bh_valid && u_design.bh_xi == u_mutant.bh_xi) &&
      (u_design.bh_xq == u_mutant.bh_xq && u_design.d_carry == u_mutant.d_carry && u_design.d_e_i == u_mutant.d_e_i) &&
      (u_design.d_e_q == u_mutant.d_e_q && u_design.d_sum == u_mutant.d_sum && u_design.d_valid == u_mutant.d_valid) &&
      (u_design.db == u_mutant.db && u_design.dw == u_mutant.dw && u_design.e_digits_i == u_mutant.e_digits_i) &&
      (u_design.e_digits_q == u_mutant.e_digits_q && u_design.e_i == u_mutant.e_i && u_design.e_q == u_mutant.e_q) &&
      (u_design.e_round_i == u_mutant.e_round_i && u_design.e_round_q == u_mutant.e_round_q && u_design.e_valid == u_mutant.e_valid) &&
      (u_design.issuing == u_mutant.issuing && u_design.op_b_i == u_mutant.op_b_i && u_design.op_b_q == u_mutant.op_b_q) &&
      (u_design.op_const_i == u_mutant.op_const_i && u_design.op_const_q == u_mutant.op_const_q && u_design.op_digits_i == u_mutant.op_digits_i) &&
      (u_design.op_digits_q == u_mutant.op_digits_q && u_design.op_valid == u_mutant.op_valid && u_design.op_w00 == u_mutant.op_w00) &&
      (u_design.op_w01 == u_mutant.op_w01 && u_design.op_w10 == u_mutant.op_w10 && u_design.op_w11 == u_mutant.op_w11) &&
      (u_design.op_xi == u_mutant.op_xi && u_design.op_xq == u_mutant.op_xq && u_design.p_val == u_mutant.p_val) &&
      (u_design.p_valid == u_mutant.p_valid && u_design.pair == u_mutant.pair && u_design.pass == u_mutant.pass) &&
      (u_design.rd_half == u_mutant.rd_half && u_design.rd_macro == u_mutant.rd_macro && u_design.rd_valid == u_mutant.rd_valid) &&
      (u_design.rounding == u_mutant.rounding && u_design.running == u_mutant.running && u_design.s_ri == u_mutant.s_ri) &&
      (u_design.s_rq == u_mutant.s_rq && u_design.s_valid == u_mutant.s_valid && u_design.s_xi == u_mutant.s_xi) &&
      (u_design.s_xq == u_mutant.s_xq && u_design.w00 == u_mutant.w00 && u_design.w01 == u_mutant.w01) &&
      (u_design.w10 == u_mutant.w10 && u_design.w11 == u_mutant.w11);

  // The copies start equal, and the checks hold in every step, so that the solver can
  // substitute the equal registers
  always_comb begin
    if (!started) begin
      assume (same && u_design.f_valid == u_mutant.f_valid);
    end
`ifndef CONTROL
    assert (same);
    if (after_reset) begin
      assert (!u_design.running && u_design.dw == '0 && u_design.db == '0);
      assert (u_design.b_i == '0 && u_design.b_q == '0);
    end else begin
      assert (u_design.f_valid == u_mutant.f_valid);
    end
`endif
`ifdef COVER
    // the copy's extra update at the first edge after a reset, with no start
    cover (after_reset && !rst && !start && u_mutant.f_valid);
`else
    assert (finished_a == finished_b && result_a == result_b);
    assert (rd_req_a == rd_req_b && rd_word_a == rd_word_b);
`endif
  end

endmodule
