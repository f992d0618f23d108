// The APB slave against its copy that clears bit 0 of the state it holds in DONE while no
// access phase ends. DONE is 2'b10 and the code 2'b11 is never reached, so the copy holds the
// same state, and every output agrees in every cycle.
module apb_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        rst_req,
  input logic        xrst,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [15:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0]  apb_pstrb,
  input logic        resp,
  input logic [31:0] resp_rdata,
  input logic        resp_err
);

  logic started = 1'b0;
  logic rst;

  assign rst = rst_in | !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [31:0] prdata_a;
  logic        pready_a;
  logic        pslverr_a;
  logic        req_a;
  logic [31:0] prdata_b;
  logic        pready_b;
  logic        pslverr_b;
  logic        req_b;

  txf_apb_slave u_design (
    .apb_clk     (clk),
    .rst         (rst),
    .rst_req     (rst_req),
    .xrst        (xrst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (prdata_a),
    .apb_pready  (pready_a),
    .apb_pslverr (pslverr_a),
    .req         (req_a),
    .req_write   (),
    .req_addr    (),
    .req_wdata   (),
    .req_strb_ok (),
    .resp        (resp),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err)
  );

  mutant_apb_slave u_mutant (
    .apb_clk     (clk),
    .rst         (rst),
    .rst_req     (rst_req),
    .xrst        (xrst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (prdata_b),
    .apb_pready  (pready_b),
    .apb_pslverr (pslverr_b),
    .req         (req_b),
    .req_write   (),
    .req_addr    (),
    .req_wdata   (),
    .req_strb_ok (),
    .resp        (resp),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err)
  );

  always_comb begin
    if (started) begin
      assert (u_design.state != 2'b11);
      assert (u_design.state == u_mutant.state);
      assert (u_design.ready_q == u_mutant.ready_q && u_design.slverr_q == u_mutant.slverr_q);
      assert (u_design.rdata_q == u_mutant.rdata_q);
`ifdef COVER
      // DONE held through a cycle in which no access phase ends
      cover (u_design.state == 2'b10 && !u_design.done && !rst);
`else
      assert (prdata_a == prdata_b && pready_a == pready_b && pslverr_a == pslverr_b && req_a == req_b);
`endif
    end
  end

endmodule
