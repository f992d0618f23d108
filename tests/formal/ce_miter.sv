// The capture macro wrapper against its copy whose macro has ce_in tied high. Both see the
// same inputs, and the clock is an input too, so that the solver may move it and the enables
// in any order. The gate passes a rising edge to the macro only when its latch has taken ce
// high, so the macro sees ce_in high at every edge it takes, and the copies must hold the
// same words and give the same read data. The gate's test input is held low, because scan is
// not exercised, and the control lets it rise.
module ce_miter (
  input logic        clk,
  input logic        test_en,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata
);

  logic        started = 1'b0;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  txf_sram_256x64 u_design (
    .clk     (clk),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_a)
  );

  mutant_sram_256x64 u_mutant (
    .clk     (clk),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_b)
  );

`ifndef CONTROL
  always_comb begin
    assume (!test_en);
  end
`endif

  // The copies start with the same words and read data
  always_comb begin
    if (!started) begin
      assume (rdata_a == rdata_b);
`ifndef COVER
    end else begin
      assert (rdata_a == rdata_b);
`endif
    end
  end

  for (genvar a = 0; a < 256; a++) begin : g_word
    always_comb begin
      if (!started) begin
        assume (u_design.u_macro.mem[a] == u_mutant.u_macro.mem[a]);
`ifndef COVER
      end else begin
        assert (u_design.u_macro.mem[a] == u_mutant.u_macro.mem[a]);
`endif
      end
    end
  end

`ifdef COVER
  // A word written, an edge with ce low and we high at its address with other data, and the
  // word read back unchanged
  logic        written = 1'b0;
  logic        passed = 1'b0;
  logic        read = 1'b0;
  logic [7:0]  word_addr;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (ce && we && !written) begin
      written <= 1'b1;
      word_addr <= addr;
      word_data <= wdata;
    end
    if (written && !ce && we && addr == word_addr && wdata != word_data) begin
      passed <= 1'b1;
    end
    if (passed && ce && !we && addr == word_addr) begin
      read <= 1'b1;
    end
  end

  always_comb begin
    cover (read && rdata_a == word_data);
  end
`endif

endmodule
