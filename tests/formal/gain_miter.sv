// The gain stage against its copy with bit 2 of the carry-save sum's first operand inverted
module gain_miter (
  input logic        clk,
  input logic [23:0] y_i,
  input logic [23:0] y_q,
  input logic [10:0] gain
);

  logic        rst;
  logic        started = 1'b0;
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;

  assign rst = !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  txf_mf_gain u_design (
    .clk  (clk),
    .rst  (rst),
    .y_i  (y_i),
    .y_q  (y_q),
    .gain (gain),
    .a_i  (a_i),
    .a_q  (a_q)
  );

  mutant_mf_gain u_mutant (
    .clk  (clk),
    .rst  (rst),
    .y_i  (y_i),
    .y_q  (y_q),
    .gain (gain),
    .a_i  (b_i),
    .a_q  (b_q)
  );

  always_comb begin
    if (started) begin
      assert (a_i == b_i);
      assert (a_q == b_q);
    end
  end

endmodule
