// Resampler unit test: every output cycle against gen_vectors.py, LAT_RS = 96 / LANES + 23
module tb_resampler;

  parameter int LANES = 8;
  localparam int MAX_CYCLES = 100000;
  localparam int LAT_RS = 96 / LANES + 23;

  logic        core_clk;
  logic        rst;
  logic        scan_en;
  logic        mf_valid;
  logic [15:0] mf_i;
  logic [15:0] mf_q;
  logic        mf_burst;
  logic        mf_first;
  logic [4:0]  mf_zone;
  logic        rs_valid;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_burst;
  logic        rs_first;
  logic [4:0]  rs_zone;

  txf_resampler #(
    .LANES (LANES)
  ) u_dut (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .mf_valid (mf_valid),
    .mf_i     (mf_i),
    .mf_q     (mf_q),
    .mf_burst (mf_burst),
    .mf_first (mf_first),
    .mf_zone  (mf_zone),
    .rs_valid (rs_valid),
    .rs_i     (rs_i),
    .rs_q     (rs_q),
    .rs_burst (rs_burst),
    .rs_first (rs_first),
    .rs_zone  (rs_zone)
  );

  logic [43:0] stim [MAX_CYCLES];
  logic [39:0] expect_word [MAX_CYCLES];
  string dir;
  int cycles;
  int cycle;
  int errors;
  int checked;
  int gated_edges;
  int state_errors;
  int first_in;
  int first_out;

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  task automatic apply(input int index);
    rst <= stim[index][40];
    mf_valid <= stim[index][39];
    mf_first <= stim[index][38];
    mf_burst <= stim[index][37];
    mf_zone <= stim[index][36:32];
    mf_i <= stim[index][31:16];
    mf_q <= stim[index][15:0];
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("scan_en=%d", scan_en)) begin
      scan_en = 1'b0;
    end
    if (cycles > MAX_CYCLES || cycles < 100) begin
      $fatal(1, "bad cycle count %0d", cycles);
    end
    $readmemh({dir, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({dir, "/exp.hex"}, expect_word, 0, cycles - 1);
    cycle = 0;
    errors = 0;
    checked = 0;
    gated_edges = 0;
    state_errors = 0;
    first_in = -1;
    first_out = -1;
    apply(0);
  end

  // Gated state: every history, pipeline and flag register at its zero-input value
  function automatic bit gated_state_clean();
    bit clean;
    clean = 1'b1;
    clean &= (u_dut.u_farrow.hist_i == '0) && (u_dut.u_farrow.hist_q == '0);
    clean &= (u_dut.u_farrow.flag_count == '0) && (u_dut.u_farrow.flag_line == '0) && (u_dut.u_farrow.lead == '0);
    clean &= (u_dut.u_farrow.s1_bc == '0) && (u_dut.u_farrow.s1_ad == '0) && (u_dut.u_farrow.s1_a == '0);
    clean &= (u_dut.u_farrow.s2_fifteen == '0) && (u_dut.u_farrow.s2_rest == '0);
    clean &= (u_dut.u_farrow.s3_h == '0) && (u_dut.u_farrow.s4_high == '0) && (u_dut.u_farrow.s4_mid == '0);
    clean &= (u_dut.u_farrow.s4_low == 24'd1048576) && (u_dut.u_farrow.s5_sum == 38'd1048576);
    clean &= (u_dut.u_farrow.s6_out == '0) && (u_dut.u_farrow.s7_i == '0);
    clean &= (u_dut.u_farrow.burst_line == '0) && (u_dut.u_farrow.first_line == '0);
    clean &= (u_dut.u_farrow.out_i == '0) && (u_dut.u_farrow.out_q == '0);
    clean &= (u_dut.u_farrow.out_burst == 1'b0) && (u_dut.u_farrow.out_first == 1'b0);
    clean &= (u_dut.u_hb1.hist_i == '0) && (u_dut.u_hb1.hist_q == '0);
    clean &= (u_dut.u_hb1.sum_b == '0) && (u_dut.u_hb1.sum_c == '0) && (u_dut.u_hb1.odd_sum == '0);
    clean &= (u_dut.u_hb1.odd_sat == '0) && (u_dut.u_hb1.odd_i == '0);
    clean &= (u_dut.u_hb1.burst_line == '0) && (u_dut.u_hb1.first_line == '0);
    clean &= (u_dut.u_hb1.out_i == '0) && (u_dut.u_hb1.out_q == '0);
    clean &= (u_dut.u_hb1.out_burst == 1'b0) && (u_dut.u_hb1.out_first == 1'b0);
    clean &= (u_dut.u_hb2.hist_i == '0) && (u_dut.u_hb2.hist_q == '0);
    clean &= (u_dut.u_hb2.sum_b == '0) && (u_dut.u_hb2.sum_c == '0) && (u_dut.u_hb2.odd_sum == '0);
    clean &= (u_dut.u_hb2.odd_sat == '0) && (u_dut.u_hb2.odd_i == '0);
    clean &= (u_dut.u_hb2.burst_line == '0) && (u_dut.u_hb2.first_line == '0);
    clean &= (u_dut.u_hb2.out_i == '0) && (u_dut.u_hb2.out_q == '0);
    clean &= (u_dut.u_hb2.out_burst == 1'b0) && (u_dut.u_hb2.out_first == 1'b0);
    for (int tap = 0; tap < txf_pkg::HB1_UNIQUE; tap++) begin
      clean &= (u_dut.u_hb1.pair[tap] == '0);
    end
    for (int tap = 0; tap < txf_pkg::HB2_UNIQUE; tap++) begin
      clean &= (u_dut.u_hb2.pair[tap] == '0);
    end
    return clean;
  endfunction

  // Gate rule: shut from the 128th cycle after the fourth zero a-sample without flags, and open
  // again with the next live a-sample. The model takes the inputs a cycle late, as the input
  // register does.
  localparam int QUIET = 127;

  logic model_valid = 1'b0;
  logic model_live = 1'b0;
  int   model_zeros = 4;
  int   model_quiet = QUIET;
  int   gate_errors = 0;

  always @(posedge core_clk) begin
    if (rst) begin
      model_valid <= 1'b0;
      model_live <= 1'b0;
      model_zeros <= 4;
      model_quiet <= QUIET;
    end else begin
      model_valid <= mf_valid;
      model_live <= mf_valid && (mf_i != '0 || mf_q != '0 || mf_burst || mf_first);
      if (model_live) begin
        model_zeros <= 0;
        model_quiet <= 0;
      end else begin
        if (model_valid && model_zeros < 4) begin
          model_zeros <= model_zeros + 1;
        end
        if (model_zeros == 4 && model_quiet < QUIET) begin
          model_quiet <= model_quiet + 1;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (u_dut.gate_en !== (rst || model_live || model_quiet < QUIET)) begin
      gate_errors++;
      if (gate_errors <= 5) begin
        $display("GATE ENABLE %0b at cycle %0d, %0d zero a-samples and %0d cycles after them",
                 u_dut.gate_en, cycle, model_zeros, model_quiet);
      end
    end
  end

  // Outputs of this cycle, read before the edge updates them
  always @(posedge core_clk) begin
    logic        check;
    logic        want_first;
    logic        want_burst;
    logic [4:0]  want_zone;
    logic [15:0] want_i;
    logic [15:0] want_q;
    bit          bad;

    {check, want_first, want_burst, want_zone, want_i, want_q} = expect_word[cycle];
    if (mf_first && mf_valid && first_in < 0) begin
      first_in = cycle;
    end
    if (rs_first && first_out < 0) begin
      first_out = cycle;
    end
    if (check) begin
      checked++;
      bad = (rs_i !== want_i) || (rs_q !== want_q) || (rs_burst !== want_burst) || (rs_first !== want_first);
      if (want_burst) begin
        bad |= (rs_zone !== want_zone) || (rs_valid !== 1'b1);
      end
      if (bad) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH cycle %0d: got i=%04h q=%04h burst=%0b first=%0b zone=%0d valid=%0b, want i=%04h q=%04h burst=%0b first=%0b zone=%0d",
                   cycle, rs_i, rs_q, rs_burst, rs_first, rs_zone, rs_valid, want_i, want_q, want_burst, want_first, want_zone);
        end
      end
    end
    if (!u_dut.gate_en) begin
      gated_edges++;
      if (!gated_state_clean()) begin
        state_errors++;
        if (state_errors <= 5) begin
          $display("GATED WITH LIVE STATE at cycle %0d", cycle);
        end
      end
    end

    cycle++;
    if (cycle < cycles) begin
      apply(cycle);
    end else begin
      $display("LANES=%0d scan_en=%0d: %0d cycles checked, %0d mismatches, gate enable low on %0d edges, %0d of them with live state",
               LANES, scan_en, checked, errors, gated_edges, state_errors);
      $display("LAT_RS measured %0d (mf_first cycle %0d, rs_first cycle %0d), stated %0d",
               first_out - first_in, first_in, first_out, LAT_RS);
      $display("gate enable differs from the gate rule on %0d edges", gate_errors);
      if (errors != 0 || state_errors != 0 || gate_errors != 0 || first_out - first_in != LAT_RS) begin
        $fatal(1, "FAIL");
      end
      if (scan_en == 1'b0 && gated_edges < 1000) begin
        $fatal(1, "FAIL: the clock gate hardly closed (%0d edges)", gated_edges);
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
