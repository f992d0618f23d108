// Mask filter unit test: coefficient sets loaded over the register port, bursts on the slot
// interface, every a[] sample compared with the specification's arithmetic and timing
module tb_mask_filter;

  parameter int LANES = 8;

  localparam int S = 192 / LANES;
  localparam int T = 48 / LANES;
  localparam int G = LANES / 4;
  localparam int D = 52;
  localparam int LAT_MF = LANES + T + 12;
  localparam int NB = 12;
  localparam int NV = 6;
  localparam int MAXN = 64;
  localparam int MAXA = 4 * (MAXN + D);

  localparam logic [11:0] COEF_DATA0 = 12'h200;
  localparam logic [11:0] COEF_WRITE = 12'h210;
  localparam logic [11:0] COEF_COMMIT = 12'h214;
  localparam logic [11:0] COEF_STATUS = 12'h218;
  localparam logic [11:0] COEF_VALID = 12'h21c;

  logic        clk;
  logic        rst;
  logic        slot_start;
  logic [11:0] slot_sym_i;
  logic [11:0] slot_sym_q;
  logic        slot_first;
  logic        slot_burst;
  logic [4:0]  burst_set;
  logic [4:0]  burst_zone;
  logic [10:0] burst_gain;
  logic        burst_active;
  logic        rb_req;
  logic        rb_write;
  logic [11:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        rb_err;
  logic        mf_valid;
  logic [15:0] mf_i;
  logic [15:0] mf_q;
  logic        mf_burst;
  logic        mf_first;
  logic [4:0]  mf_zone;
  logic [19:0] coef_valid;

  txf_mask_filter #(.LANES(LANES)) dut (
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
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .rb_err       (rb_err),
    .mf_valid     (mf_valid),
    .mf_i         (mf_i),
    .mf_q         (mf_q),
    .mf_burst     (mf_burst),
    .mf_first     (mf_first),
    .mf_zone      (mf_zone),
    .coef_valid   (coef_valid)
  );

  // Clock and cycle count: inputs change and outputs are sampled at the falling edge
  int cyc = 0;
  int errors = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cyc, what);
    end
  endtask

  // Own random numbers, the same in every simulator
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // Reference arithmetic of the specification
  function automatic longint sat(input longint v, input int bits);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    lo = -(longint'(1) <<< (bits - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  // Coefficient versions h[p][k]
  int coef_hi [NV][4][48];
  int coef_hq [NV][4][48];

  // Bursts
  int nb = 0;
  int b_n    [NB];
  int b_set  [NB];
  int b_zone [NB];
  int b_gain [NB];
  int b_ver  [NB];
  int b_rel  [NB];
  int b_si   [NB][MAXN];
  int b_sq   [NB][MAXN];
  int exp_i  [NB][MAXA];
  int exp_q  [NB][MAXA];

  int sat_lane = 0;
  int sat_casc = 0;
  int sat_gain = 0;

  task automatic compute_ref(input int b);
    int v;
    longint xi;
    longint xq;
    longint hi;
    longint hq;
    longint acc_i;
    longint acc_q;
    longint c_i;
    longint c_q;
    int k;
    v = b_ver[b];
    for (int j = 0; j < b_n[b] + D; j++) begin
      for (int p = 0; p < 4; p++) begin
        c_i = 0;
        c_q = 0;
        for (int l = 0; l < LANES; l++) begin
          acc_i = 0;
          acc_q = 0;
          for (int t = 0; t < T; t++) begin
            k = l * T + t;
            xi = 0;
            xq = 0;
            if (j - k >= 0 && j - k < b_n[b]) begin
              xi = b_si[b][j-k];
              xq = b_sq[b][j-k];
            end
            hi = coef_hi[v][p][k];
            hq = coef_hq[v][p][k];
            if (sat(acc_i + ((xi * hi - xq * hq) >>> 6), 24) != acc_i + ((xi * hi - xq * hq) >>> 6)) sat_lane++;
            if (sat(acc_q + ((xi * hq + xq * hi) >>> 6), 24) != acc_q + ((xi * hq + xq * hi) >>> 6)) sat_lane++;
            acc_i = sat(acc_i + ((xi * hi - xq * hq) >>> 6), 24);
            acc_q = sat(acc_q + ((xi * hq + xq * hi) >>> 6), 24);
          end
          if (l == 0) begin
            c_i = acc_i;
            c_q = acc_q;
          end else begin
            if (sat(c_i + acc_i, 24) != c_i + acc_i) sat_casc++;
            if (sat(c_q + acc_q, 24) != c_q + acc_q) sat_casc++;
            c_i = sat(c_i + acc_i, 24);
            c_q = sat(c_q + acc_q, 24);
          end
        end
        if (sat((c_i * b_gain[b]) >>> 16, 16) != (c_i * b_gain[b]) >>> 16) sat_gain++;
        if (sat((c_q * b_gain[b]) >>> 16, 16) != (c_q * b_gain[b]) >>> 16) sat_gain++;
        exp_i[b][4*j+p] = int'(sat((c_i * b_gain[b]) >>> 16, 16));
        exp_q[b][4*j+p] = int'(sat((c_q * b_gain[b]) >>> 16, 16));
      end
    end
  endtask

  // Slot interface, driven as the scheduler would
  int  slot_cnt = 0;
  int  cur_b = -1;
  int  cur_j = 0;
  bit  in_burst = 1'b0;
  int  next_b = 0;
  int  burst_end = 0;

  always @(negedge clk) begin
    if (rst) begin
      slot_cnt = 0;
    end
    if (next_b < nb && cyc == b_rel[next_b]) begin
      if (in_burst) begin
        fail("release scheduled inside a burst");
      end
      cur_b = next_b;
      next_b++;
      cur_j = 0;
      in_burst = 1'b1;
      slot_cnt = 0;
    end
    slot_start = slot_cnt == 0;
    slot_first = 1'(rnd());
    slot_burst = 1'(rnd());
    slot_sym_i = 12'(rnd());
    slot_sym_q = 12'(rnd());
    burst_active = in_burst;
    if (in_burst) begin
      burst_set = 5'(b_set[cur_b]);
      burst_zone = 5'(b_zone[cur_b]);
      burst_gain = 11'(b_gain[cur_b]);
    end else begin
      burst_set = 5'(rnd());
      burst_zone = 5'(rnd());
      burst_gain = 11'(rnd());
    end
    if (slot_start) begin
      slot_first = in_burst && cur_j == 0;
      slot_burst = in_burst;
      slot_sym_i = '0;
      slot_sym_q = '0;
      if (in_burst && cur_j < b_n[cur_b]) begin
        slot_sym_i = 12'(b_si[cur_b][cur_j]);
        slot_sym_q = 12'(b_sq[cur_b][cur_j]);
      end
    end
    slot_cnt++;
    if (slot_cnt == S) begin
      slot_cnt = 0;
      if (in_burst) begin
        cur_j++;
        if (cur_j == b_n[cur_b] + D) begin
          in_burst = 1'b0;
          burst_end = cyc + 1;
        end
      end
    end
  end

  // Output monitor
  int mon_b = -1;
  int mon_i = 0;
  int mon_next = 0;
  int samples = 0;
  int idle_samples = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({mf_valid, mf_burst, mf_first, mf_i, mf_q, mf_zone, rb_ack, rb_err, coef_valid})) begin
        fail("unknown output");
      end
      if (!rb_ack && rb_rdata != '0) begin
        fail("rb_rdata not zero without ack");
      end
      if (mf_first && !(mf_valid && mf_burst)) begin
        fail("mf_first without a burst sample");
      end
      if (mf_valid && mf_burst) begin
        if (mf_first) begin
          if (mon_b >= 0 && mon_i != 4 * (b_n[mon_b] + D)) begin
            fail($sformatf("burst %0d ended after %0d samples", mon_b, mon_i));
          end
          mon_b = mon_next;
          mon_next++;
          mon_i = 0;
        end
        if (mon_b < 0 || mon_b >= nb) begin
          fail("burst sample without a burst");
        end else if (mon_i >= 4 * (b_n[mon_b] + D)) begin
          fail($sformatf("burst %0d has too many samples", mon_b));
        end else begin
          if (cyc != b_rel[mon_b] + LAT_MF + (mon_i / 4) * S + (mon_i % 4) * T) begin
            fail($sformatf("burst %0d a[%0d] at cycle offset %0d, expected %0d", mon_b, mon_i,
                           cyc - b_rel[mon_b], LAT_MF + (mon_i / 4) * S + (mon_i % 4) * T));
          end
          if (int'($signed(mf_i)) != exp_i[mon_b][mon_i] || int'($signed(mf_q)) != exp_q[mon_b][mon_i]) begin
            fail($sformatf("burst %0d a[%0d] = %0d %0d, expected %0d %0d", mon_b, mon_i, $signed(mf_i),
                           $signed(mf_q), exp_i[mon_b][mon_i], exp_q[mon_b][mon_i]));
          end
          if (mf_zone != 5'(b_zone[mon_b])) begin
            fail($sformatf("burst %0d zone %0d", mon_b, mf_zone));
          end
          mon_i++;
          samples++;
        end
      end else if (mf_valid) begin
        idle_samples++;
        if (mf_i != '0 || mf_q != '0) begin
          fail("non-zero sample outside a burst");
        end
        if (mon_b >= 0 && mon_i != 4 * (b_n[mon_b] + D)) begin
          fail($sformatf("burst %0d ended after %0d samples", mon_b, mon_i));
          mon_i = 4 * (b_n[mon_b] + D);
        end
      end
    end
  end

  // Lane group clock gates must close between bursts, so exactness is shown with gating in use
  int gated [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (!rst) begin
      if (!dut.g_gate[0].enable) gated[0]++;
      if (!dut.g_gate[1].enable) gated[1]++;
      if (!dut.g_gate[2].enable) gated[2]++;
      if (!dut.g_gate[3].enable) gated[3]++;
    end
  end

  // A group's clock runs for exactly 2S + 16 cycles after the group's last burst strobe, counted
  // from the edge that takes the strobe, so it also stops on time
  localparam int TAIL = 2 * S + 16;

  for (genvar m = 0; m < 4; m++) begin : g_gate_check
    int since_burst = TAIL + 1;

    always @(posedge clk) begin
      if (rst) begin
        since_burst <= TAIL + 1;
      end else if (dut.grp_pre_burst[m]) begin
        since_burst <= 1;
      end else if (since_burst <= TAIL) begin
        since_burst <= since_burst + 1;
      end
    end

    // Read before the edge updates the count, since the inputs change at the falling edge
    always @(posedge clk) begin
      if (!rst && dut.g_gate[m].enable !== (since_burst <= TAIL)) begin
        fail($sformatf("lane group %0d clock enable %0b at %0d cycles after its last burst strobe",
                       m, dut.g_gate[m].enable, since_burst));
      end
    end
  end

  // Register access, one at a time
  int acks_seen = 0;

  always @(negedge clk) begin
    if (rb_ack) begin
      acks_seen++;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    int acks_before;
    int waited;
    @(negedge clk);
    acks_before = acks_seen;
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    rb_write = 1'(rnd());
    rb_addr = 12'(rnd());
    rb_wdata = rnd();
    waited = 0;
    while (!rb_ack && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!rb_ack) begin
      fail($sformatf("no ack for %s of 0x%03x", write ? "write" : "read", addr));
    end
    rdata = rb_rdata;
    err = rb_err;
    @(negedge clk);
    if (acks_seen != acks_before + 1) begin
      fail($sformatf("%0d acks for one access to 0x%03x", acks_seen - acks_before, addr));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata, input bit exp_err);
    logic [31:0] rdata;
    bit          err;
    access(1'b1, addr, wdata, rdata, err);
    if (err != exp_err) begin
      fail($sformatf("write 0x%03x = 0x%08x: err %0d, expected %0d", addr, wdata, err, exp_err));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, input logic [31:0] exp_data, input logic [31:0] mask,
                          input bit exp_err);
    logic [31:0] rdata;
    bit          err;
    access(1'b0, addr, 32'(rnd()), rdata, err);
    if (err != exp_err) begin
      fail($sformatf("read 0x%03x: err %0d, expected %0d", addr, err, exp_err));
    end
    if ((rdata & mask) != (exp_data & mask)) begin
      fail($sformatf("read 0x%03x = 0x%08x, expected 0x%08x", addr, rdata, exp_data));
    end
  endtask

  // Set-to-slot map as the specification keeps it
  int model_map [20];
  int model_spare = 20;
  logic [19:0] model_valid = '0;

  function automatic void model_commit(input int set);
    int old;
    old = model_map[set];
    model_map[set] = model_spare;
    model_spare = old;
    model_valid[set] = 1'b1;
  endfunction

  // Words of a version in the specification's layout
  logic [127:0] words [4][12];

  function automatic void make_words(input int v);
    int l;
    int i;
    int n;
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 12; w++) begin
        words[m][w] = '0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 48; k++) begin
        l = k / T;
        i = p * T + (k % T);
        n = i * G + (l % G);
        words[l/G][n/4][32*(n%4) +: 16] = 16'(coef_hi[v][p][k]);
        words[l/G][n/4][32*(n%4)+16 +: 16] = 16'(coef_hq[v][p][k]);
      end
    end
  endfunction

  task automatic write_words(input int v);
    make_words(v);
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 12; w++) begin
        for (int c = 0; c < 4; c++) begin
          reg_write(COEF_DATA0 + 12'(4 * c), words[m][w][32*c +: 32], 1'b0);
        end
        reg_write(COEF_WRITE, 32'(m * 16 + w), 1'b0);
      end
    end
  endtask

  task automatic wait_commit_done();
    int waited;
    logic [31:0] rdata;
    bit          err;
    waited = 0;
    rdata = 32'h1;
    while (rdata[0] && waited < 100) begin
      access(1'b0, COEF_STATUS, '0, rdata, err);
      waited++;
    end
    if (rdata[0]) begin
      fail("commit still pending");
    end
  endtask

  task automatic load_set(input int v, input int set);
    write_words(v);
    reg_write(COEF_COMMIT, 32'(set), 1'b0);
    wait_commit_done();
    model_commit(set);
    reg_read(COEF_STATUS, 32'(model_spare) << 4, 32'h1f3, 1'b0);
    reg_read(COEF_VALID, 32'(model_valid), 32'hffffffff, 1'b0);
  endtask

  // Bursts: symbol styles 0 random, 1 full-scale negative, 2 alternating full scale, 3 small
  task automatic add_burst(input int n, input int set, input int ver, input int gain, input int style,
                           input int release_at);
    int b;
    b = nb;
    b_n[b] = n;
    b_set[b] = set;
    b_ver[b] = ver;
    b_zone[b] = rnd_range(0, 19);
    b_gain[b] = gain;
    b_rel[b] = release_at;
    for (int j = 0; j < n; j++) begin
      case (style)
        1: begin
          b_si[b][j] = -2048;
          b_sq[b][j] = -2048;
        end
        2: begin
          b_si[b][j] = (j % 2 == 0) ? 2047 : -2048;
          b_sq[b][j] = (j % 3 == 0) ? -2048 : 2047;
        end
        3: begin
          b_si[b][j] = rnd_range(-64, 63);
          b_sq[b][j] = rnd_range(-64, 63);
        end
        default: begin
          b_si[b][j] = rnd_range(-2048, 2047);
          b_sq[b][j] = rnd_range(-2048, 2047);
        end
      endcase
    end
    compute_ref(b);
    nb = nb + 1;
  endtask

  function automatic int end_of(input int b);
    return b_rel[b] + (b_n[b] + D) * S;
  endfunction

  task automatic wait_burst_done(input int b);
    while (cyc < end_of(b) + LAT_MF + 2 * S) begin
      @(negedge clk);
    end
  endtask

  // Test sequence
  initial begin
    int seed;
    int r;
    if ($value$plusargs("seed=%d", seed)) begin
      rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    end
    void'(rnd());
    for (int s = 0; s < 20; s++) begin
      model_map[s] = s;
    end
    for (int b = 0; b < NB; b++) begin
      b_rel[b] = 32'h7fff_ffff;
    end

    // Coefficient versions: 0 and 3 random, 1 small, 2 large with aligned signs, 4 mixed, 5 decaying
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 48; k++) begin
        coef_hi[0][p][k] = rnd_range(-32768, 32767);
        coef_hq[0][p][k] = rnd_range(-32768, 32767);
        coef_hi[1][p][k] = rnd_range(-1024, 1023);
        coef_hq[1][p][k] = rnd_range(-1024, 1023);
        coef_hi[2][p][k] = (k % 5 == 3) ? 32767 : -32768;
        coef_hq[2][p][k] = (p == 2) ? -32768 : 32767;
        coef_hi[3][p][k] = rnd_range(-32768, 32767);
        coef_hq[3][p][k] = rnd_range(-32768, 32767);
        coef_hi[4][p][k] = (rnd() % 4 == 0) ? -32768 : rnd_range(-4096, 4095);
        coef_hq[4][p][k] = (rnd() % 4 == 0) ? 32767 : rnd_range(-4096, 4095);
        coef_hi[5][p][k] = rnd_range(-32768, 32767) / (1 + (k > 24 ? k - 24 : 24 - k));
        coef_hq[5][p][k] = rnd_range(-32768, 32767) / (1 + (k > 24 ? k - 24 : 24 - k));
      end
    end

    rst = 1'b1;
    rb_req = 1'b0;
    rb_write = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;

    // Reset state and error responses
    reg_read(COEF_STATUS, 32'd20 << 4, 32'hffffffff, 1'b0);
    reg_read(COEF_VALID, 32'd0, 32'hffffffff, 1'b0);
    reg_write(COEF_DATA0 + 12'h4, 32'hdead_beef, 1'b0);
    reg_read(COEF_DATA0 + 12'h4, 32'hdead_beef, 32'hffffffff, 1'b0);
    reg_read(COEF_WRITE, 32'd0, 32'hffffffff, 1'b0);
    reg_read(COEF_COMMIT, 32'd0, 32'hffffffff, 1'b0);
    reg_write(COEF_WRITE, 32'h0000_000c, 1'b1);
    reg_write(COEF_WRITE, 32'h0000_003f, 1'b1);
    reg_write(COEF_COMMIT, 32'd20, 1'b1);
    reg_write(COEF_COMMIT, 32'd31, 1'b1);
    reg_write(COEF_STATUS, 32'd0, 1'b1);
    reg_write(COEF_VALID, 32'hf, 1'b1);
    reg_read(12'h220, 32'd0, 32'hffffffff, 1'b1);
    reg_write(12'h220, 32'd0, 1'b1);
    reg_read(12'h2fc, 32'd0, 32'hffffffff, 1'b1);
    reg_read(COEF_STATUS, 32'd20 << 4, 32'hffffffff, 1'b0);

    // Three sets
    load_set(0, 3);
    load_set(1, 7);
    load_set(2, 12);
    if (coef_valid != model_valid) begin
      fail("coef_valid port");
    end

    // Bursts with random, full-scale and small symbols. Releases 1 to 3 cycles into an idle
    // slot cut it short before its symbol has reached the first lane.
    add_burst(8, 3, 0, rnd_range(0, 2047), 0, cyc + rnd_range(5, 60));
    add_burst(30, 7, 1, 1024, 0, end_of(0) + rnd_range(0, 3 * S));
    add_burst(12, 12, 2, 2047, 1, end_of(1));
    add_burst(7, 12, 2, rnd_range(1024, 2047), 2, end_of(2) + 2);
    wait_burst_done(3);

    // Set 3 rewritten and committed while a burst of set 3 plays; the next burst of
    // set 3 follows without a gap, and the commit reaches it at its release
    add_burst(MAXN, 3, 0, rnd_range(0, 2047), 0, cyc + rnd_range(5, 40));
    add_burst(3, 3, 3, rnd_range(0, 2047), 0, end_of(4));
    while (cyc < b_rel[4] + 2 * S) begin
      @(negedge clk);
    end
    write_words(3);
    reg_write(COEF_COMMIT, 32'd3, 1'b0);
    reg_read(COEF_STATUS, 32'h1 | (32'(model_spare) << 4), 32'h1f3, 1'b0);
    reg_write(COEF_DATA0, 32'h1111_2222, 1'b1);
    reg_read(COEF_DATA0, words[3][11][31:0], 32'hffffffff, 1'b0);
    reg_write(COEF_DATA0 + 12'hc, 32'h1111_2222, 1'b1);
    reg_write(COEF_WRITE, 32'h0000_0001, 1'b1);
    reg_write(COEF_COMMIT, 32'd7, 1'b1);
    reg_write(COEF_COMMIT, 32'd3, 1'b1);
    reg_read(COEF_STATUS, 32'h1 | (32'(model_spare) << 4), 32'h1f3, 1'b0);
    if (cyc >= end_of(4)) begin
      fail("burst 4 ended before the pending checks");
    end
    while (cyc < end_of(4) - 4) begin
      @(negedge clk);
    end
    reg_read(COEF_VALID, 32'(model_valid), 32'hffffffff, 1'b0);
    while (cyc < end_of(4) + 2) begin
      @(negedge clk);
    end
    wait_commit_done();
    model_commit(3);
    reg_read(COEF_STATUS, 32'(model_spare) << 4, 32'h1f3, 1'b0);
    reg_read(COEF_VALID, 32'(model_valid), 32'hffffffff, 1'b0);

    while (cyc < end_of(5)) begin
      @(negedge clk);
    end

    // The new set 3, then the other sets again, back to back at random offsets
    add_burst(20, 3, 3, rnd_range(0, 2047), 0, cyc + rnd_range(5, 40));
    add_burst(1, 7, 1, rnd_range(0, 2047), 0, end_of(6) + 1);
    add_burst(10, 12, 2, 0, 0, end_of(7));
    add_burst(15, 3, 3, 2047, 2, end_of(8) + rnd_range(1, 2 * S));
    wait_burst_done(9);

    // A fourth set into a fresh slot, then set 7 replaced by it
    load_set(4, 19);
    load_set(5, 7);
    add_burst(25, 19, 4, rnd_range(512, 2047), 0, cyc + rnd_range(5, 40));
    add_burst(40, 7, 5, rnd_range(0, 2047), 3, end_of(10) + 3);
    wait_burst_done(11);

    if (mon_next != nb) begin
      fail($sformatf("%0d bursts seen, %0d sent", mon_next, nb));
    end
    if (mon_b >= 0 && mon_i != 4 * (b_n[mon_b] + D)) begin
      fail($sformatf("last burst ended after %0d samples", mon_i));
    end
    if (idle_samples == 0) begin
      fail("no samples outside bursts");
    end
    for (int m = 0; m < 4; m++) begin
      if (gated[m] < 100) begin
        fail($sformatf("lane group %0d was gated for only %0d cycles", m, gated[m]));
      end
    end
    $display("LANES %0d LAT_MF %0d: %0d bursts, %0d burst samples, %0d idle samples, %0d cycles", LANES, LAT_MF,
             nb, samples, idle_samples, cyc);
    $display("saturations in the reference: %0d lane, %0d cascade, %0d gain; cycles gated per group %0d %0d %0d %0d",
             sat_lane, sat_casc, sat_gain, gated[0], gated[1], gated[2], gated[3]);
    if (errors == 0) begin
      $display("PASS tb_mask_filter");
    end else begin
      $display("FAIL tb_mask_filter with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $display("FAIL tb_mask_filter watchdog");
    $finish;
  end

endmodule
