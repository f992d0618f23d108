// Bit 2 of the first carry-save operand never reaches bits 34 to 16 of the gain stage's sum
//
// Both carry-save operands below bit 16 are sums of the Booth rows' low bits, which come from the
// low 16 bits of y alone, so y from 0 to 65,535 with every gain reaches every value that the low
// part of the sum, and bit 2 of the operand, can take. For each of them the sum is formed again
// with that bit inverted and its kept bits compared. +bit=N inverts another bit instead, which
// must fail.
module tb_gain_sum_bit2;

  localparam int W = 35;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [23:0] y_i = '0;
  logic [23:0] y_q = '0;
  logic [10:0] gain = '0;
  logic [15:0] a_i;
  logic [15:0] a_q;
  bit          sweeping = 1'b0;
  longint      checked = 0;
  longint      errors = 0;
  int          flip = 2;

  txf_mf_gain dut (.clk(clk), .rst(rst), .y_i(y_i), .y_q(y_q), .gain(gain), .a_i(a_i), .a_q(a_q));

  always #1 clk = ~clk;

  // The stage's own operands, as registered
  function automatic bit moves(input logic [2*W-1:0] s1);
    logic [W-1:0] sum;
    logic [W-1:0] flipped;
    sum = s1[0 +: W] + s1[W +: W];
    flipped = (s1[0 +: W] ^ (W'(1) << flip)) + s1[W +: W];
    return sum[W-1:16] != flipped[W-1:16];
  endfunction

  always @(posedge clk) begin
    if (sweeping) begin
      checked += 2;
      if (moves(dut.s1_i) || moves(dut.s1_q)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR gain %0d: bit %0d reaches the kept bits (y_i 0x%06x, y_q 0x%06x)", gain, flip, y_i, y_q);
      end
    end
  end

  initial begin
    void'($value$plusargs("bit=%d", flip));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int g = 0; g < 2048 && errors < 10; g++) begin
      // the digits follow the gain a cycle later, and the operands one more
      sweeping = 1'b0;
      gain = 11'(g);
      repeat (3) @(negedge clk);
      for (int y = 0; y < 65536; y += 2) begin
        y_i = 24'(y);
        y_q = 24'(y + 1);
        @(negedge clk);
        sweeping = 1'b1;
      end
      @(negedge clk);
    end
    sweeping = 1'b0;
    $display("operand pairs checked with bit %0d inverted: %0d", flip, checked);
    if (errors == 0 && checked >= 64'd2048 * 65536)
      $display("PASS tb_gain_sum_bit2");
    else
      $display("FAIL tb_gain_sum_bit2: %0d errors", errors);
    $finish;
  end

endmodule
