// The coefficient store against a copy with a change in its register decode, both behind the
// register bus. The bus hands the store only requests to 0x200 to 0x2FF, so the captured
// address is zero after reset and in that page from the first request on, and a decode that
// differs only outside it changes nothing. The register side, the set map and every macro port
// must agree in every cycle, so the macros hold and return the same words. The group inputs
// are free, because the change reaches none of them.
module decode_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        bus_req,
  input logic        bus_write,
  input logic [15:0] bus_addr,
  input logic [31:0] bus_wdata,
  input logic        bus_strb_ok,
  input logic [3:0]  grp_pre,
  input logic [3:0]  grp_pre_first,
  input logic [3:0]  grp_pre_burst,
  input logic [4:0]  rel_set,
  input logic        burst_active,
  input logic [4:0]  burst_set,
  input logic        burst_release
);

  logic started = 1'b0;
  logic rst;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        mf_req;
  logic        mf_write;
  logic [11:0] mf_addr;
  logic [31:0] mf_wdata;
  logic        ack_a;
  logic [31:0] rdata_a;
  logic        err_a;
  logic [19:0] valid_a;
  logic        ack_b;
  logic [31:0] rdata_b;
  logic        err_b;
  logic [19:0] valid_b;

  txf_regbus #(
    .LANES (8)
  ) u_bus (
    .clk         (clk),
    .rst         (rst),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_strb_ok (bus_strb_ok),
    .bus_ack     (),
    .bus_rdata   (),
    .bus_err     (),
    .bb_req      (),
    .bb_write    (),
    .bb_addr     (),
    .bb_wdata    (),
    .bb_ack      (1'b0),
    .bb_rdata    (32'd0),
    .bb_err      (1'b0),
    .mf_req      (mf_req),
    .mf_write    (mf_write),
    .mf_addr     (mf_addr),
    .mf_wdata    (mf_wdata),
    .mf_ack      (ack_a),
    .mf_rdata    (rdata_a),
    .mf_err      (err_a),
    .cr_req      (),
    .lms_req     (),
    .east_write  (),
    .east_addr   (),
    .east_wdata  (),
    .cr_ack      (1'b0),
    .cr_rdata    (32'd0),
    .cr_err      (1'b0),
    .lms_ack     (1'b0),
    .lms_rdata   (32'd0),
    .lms_err     (1'b0)
  );

  txf_coef_store #(
    .LANES (8)
  ) u_design (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .grp_clk       ({4{clk}}),
    .grp_pre       (grp_pre),
    .grp_pre_first (grp_pre_first),
    .grp_pre_burst (grp_pre_burst),
    .rel_set       (rel_set),
    .burst_active  (burst_active),
    .burst_set     (burst_set),
    .burst_release (burst_release),
    .rb_req        (mf_req),
    .rb_write      (mf_write),
    .rb_addr       (mf_addr),
    .rb_wdata      (mf_wdata),
    .rb_ack        (ack_a),
    .rb_rdata      (rdata_a),
    .rb_err        (err_a),
    .coef_i        (),
    .coef_q        (),
    .coef_valid    (valid_a)
  );

  mutant_coef_store #(
    .LANES (8)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .grp_clk       ({4{clk}}),
    .grp_pre       (grp_pre),
    .grp_pre_first (grp_pre_first),
    .grp_pre_burst (grp_pre_burst),
    .rel_set       (rel_set),
    .burst_active  (burst_active),
    .burst_set     (burst_set),
    .burst_release (burst_release),
    .rb_req        (mf_req),
    .rb_write      (mf_write),
    .rb_addr       (mf_addr),
    .rb_wdata      (mf_wdata),
    .rb_ack        (ack_b),
    .rb_rdata      (rdata_b),
    .rb_err        (err_b),
    .coef_i        (),
    .coef_q        (),
    .coef_valid    (valid_b)
  );

  // Register side and set map
  always_comb begin
    if (started) begin
      assert (u_design.req_addr == 12'd0 || u_design.req_addr[11:8] == 4'h2);
`ifndef CONTROL
      assert (u_design.req_valid == u_mutant.req_valid && u_design.req_write == u_mutant.req_write);
      assert (u_design.req_addr == u_mutant.req_addr && u_design.req_wdata == u_mutant.req_wdata);
      assert (u_design.write_pending == u_mutant.write_pending && u_design.write_macro == u_mutant.write_macro);
      assert (u_design.write_word == u_mutant.write_word);
      assert (u_design.commit_pending == u_mutant.commit_pending && u_design.commit_set == u_mutant.commit_set);
      assert (u_design.slot_map == u_mutant.slot_map && u_design.spare == u_mutant.spare);
`endif
`ifdef COVER
      // a commit taken by the store
      cover (u_design.do_write && u_design.sel_commit);
`else
      assert (ack_a == ack_b && rdata_a == rdata_b && err_a == err_b && valid_a == valid_b);
      assert (u_design.holding == u_mutant.holding);
`endif
    end
  end

  // Fetch sequencers and macro ports of every group
  for (genvar m = 0; m < 4; m++) begin : g_check
    always_comb begin
      if (started) begin
`ifndef CONTROL
        assert (u_design.g_grp[m].base == u_mutant.g_grp[m].base);
        assert (u_design.g_grp[m].read_ptr == u_mutant.g_grp[m].read_ptr);
        assert (u_design.g_grp[m].pos == u_mutant.g_grp[m].pos);
        assert (u_design.g_grp[m].burst == u_mutant.g_grp[m].burst);
`endif
`ifndef COVER
        assert (u_design.g_grp[m].ram_ce == u_mutant.g_grp[m].ram_ce);
        assert (u_design.g_grp[m].ram_we == u_mutant.g_grp[m].ram_we);
        assert (u_design.g_grp[m].ram_addr == u_mutant.g_grp[m].ram_addr);
        assert (u_design.g_grp[m].rvalid == u_mutant.g_grp[m].rvalid);
`endif
      end
    end
  end

endmodule
