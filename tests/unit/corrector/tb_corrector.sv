// Unit testbench of txf_corrector against a cycle model of the corrector rules.
//
// The model keeps its own zone table and applies the copy rule of the
// specification to the sample that looks the table up next, APB before LMS.
// Every output cycle is compared bit-exact, and the directed cases cover
// commits during a burst of the committed zone, APB and LMS collisions and
// the staging writes refused while the APB copy is pending.
`timescale 1ns / 1ps

module tb_corrector;

  localparam int LAT_CR = 6;
  localparam int ZONES = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rs_valid = 1'b1;
  logic [15:0] rs_i = '0;
  logic [15:0] rs_q = '0;
  logic        rs_burst = 1'b0;
  logic        rs_first = 1'b0;
  logic [4:0]  rs_zone = '0;
  logic        rb_req = 1'b0;
  logic        rb_write = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        rb_err;
  logic        lms_copy_req = 1'b0;
  logic [4:0]  lms_copy_zone = '0;
  logic [95:0] lms_copy_entry = '0;
  logic        lms_copy_ack;
  logic [4:0]  lms_rd_zone = '0;
  logic [95:0] lms_rd_entry;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_burst;
  logic [13:0] cr_i;
  logic [13:0] cr_q;
  logic        cr_burst;
  logic        cr_first;
  logic [4:0]  cr_zone;

  txf_corrector dut (
    .core_clk       (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .rs_valid       (rs_valid),
    .rs_i           (rs_i),
    .rs_q           (rs_q),
    .rs_burst       (rs_burst),
    .rs_first       (rs_first),
    .rs_zone        (rs_zone),
    .rb_req         (rb_req),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .rb_err         (rb_err),
    .lms_copy_req   (lms_copy_req),
    .lms_copy_zone  (lms_copy_zone),
    .lms_copy_entry (lms_copy_entry),
    .lms_copy_ack   (lms_copy_ack),
    .lms_rd_zone    (lms_rd_zone),
    .lms_rd_entry   (lms_rd_entry),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_burst      (dac_burst),
    .cr_i           (cr_i),
    .cr_q           (cr_q),
    .cr_burst       (cr_burst),
    .cr_first       (cr_first),
    .cr_zone        (cr_zone)
  );

  always #0.357 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("ERROR @%0d: %s", cycle, msg);
    end
  endtask

  // ------------------------------------------------------------------
  // Reference arithmetic, from the specification's corrector formulas
  // ------------------------------------------------------------------
  function automatic longint sat(input longint v, input int bits);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    lo = -(longint'(1) <<< (bits - 1));
    if (v > hi) begin
      return hi;
    end
    if (v < lo) begin
      return lo;
    end
    return v;
  endfunction

  function automatic longint field(input logic [95:0] e, input int idx);
    return longint'($signed(e[16*idx +: 16]));
  endfunction

  function automatic logic [27:0] correct(input logic [95:0] e, input logic [15:0] di, input logic [15:0] dq);
    longint xi;
    longint xq;
    longint oi;
    longint oq;
    logic [13:0] ri;
    logic [13:0] rq;
    xi = longint'($signed(di));
    xq = longint'($signed(dq));
    oi = sat(((field(e, 0) * xi + field(e, 1) * xq) >>> 16) + field(e, 4), 14);
    oq = sat(((field(e, 2) * xi + field(e, 3) * xq) >>> 16) + field(e, 5), 14);
    ri = oi[13:0];
    rq = oq[13:0];
    return {rq, ri};
  endfunction

  localparam logic [95:0] IDENTITY = {16'd0, 16'd0, 16'd16384, 16'd0, 16'd0, 16'd16384};

  // ------------------------------------------------------------------
  // Cycle model
  // ------------------------------------------------------------------
  logic [95:0] m_table [ZONES];
  logic [4:0]  m_sel;
  logic [31:0] m_stage [3];
  logic        m_apb_pend;
  logic        m_ack_q;
  logic        m_a_valid;
  logic [15:0] m_a_i;
  logic [15:0] m_a_q;
  logic        m_a_burst;
  logic        m_a_held;
  logic        m_a_first;
  logic [4:0]  m_a_zone;
  logic [95:0] m_rd_entry;

  // expected output pipeline, index 0 is the port
  logic [27:0] exp_data [LAT_CR];
  logic        exp_burst [LAT_CR];
  logic        exp_first [LAT_CR];
  logic [4:0]  exp_zone [LAT_CR];
  logic [95:0] exp_entry [LAT_CR];

  // entry used by every burst sample, to check one entry a burst
  logic [95:0] burst_entry;
  int          apb_applies = 0;
  int          lms_applies = 0;
  longint      last_apb_apply = -1;
  longint      last_lms_apply = -1;
  longint      first_rs_first = -1;
  longint      first_dac_burst = -1;
  int          burst_samples = 0;

  function automatic logic later_of(input logic held, input logic [4:0] zone, input logic [4:0] z);
    return held & (zone == z);
  endfunction

  always @(posedge clk) begin
    logic apb_apply;
    logic lms_apply;
    logic [95:0] looked;
    logic [27:0] o;
    logic [95:0] rd_snapshot;
    logic pend_before;
    cycle <= cycle + 1;
    if (rst) begin
      for (int z = 0; z < ZONES; z++) begin
        m_table[z] = IDENTITY;
      end
      m_sel = '0;
      m_stage[0] = '0;
      m_stage[1] = '0;
      m_stage[2] = '0;
      m_apb_pend = 1'b0;
      m_ack_q = 1'b0;
      m_a_valid = 1'b0;
      m_a_burst = 1'b0;
      m_a_held = 1'b0;
      m_a_first = 1'b0;
      m_a_zone = '0;
      m_a_i = '0;
      m_a_q = '0;
      m_rd_entry = IDENTITY;
      for (int k = 0; k < LAT_CR; k++) begin
        exp_data[k] = '0;
        exp_burst[k] = 1'b0;
        exp_first[k] = 1'b0;
        exp_zone[k] = '0;
        exp_entry[k] = '0;
      end
    end else begin
      // compare the port with the model before this edge
      if ({dac_q, dac_i} !== exp_data[0] || dac_burst !== exp_burst[0]) begin
        fail($sformatf("dac %h/%h burst %b, expected %h/%h burst %b", dac_i, dac_q, dac_burst, exp_data[0][13:0], exp_data[0][27:14], exp_burst[0]));
      end
      if (cr_i !== dac_i || cr_q !== dac_q || cr_burst !== dac_burst || cr_first !== exp_first[0] || cr_zone !== exp_zone[0]) begin
        fail("cr_* differ from the port");
      end
      if (lms_rd_entry !== m_rd_entry) begin
        fail($sformatf("lms_rd_entry %h, expected %h", lms_rd_entry, m_rd_entry));
      end
      if (lms_copy_ack !== m_ack_q) begin
        fail($sformatf("lms_copy_ack %b, expected %b", lms_copy_ack, m_ack_q));
      end
      if (exp_burst[0] && exp_first[0]) begin
        burst_entry = exp_entry[0];
      end else if (exp_burst[0] && exp_entry[0] !== burst_entry) begin
        fail("burst changed its entry");
      end
      if (dac_burst === 1'b1 && first_dac_burst < 0) begin
        first_dac_burst = cycle;
      end
      if (dac_burst === 1'b1) begin
        burst_samples++;
      end

      // arbiter of this cycle on the sample that looks up next
      pend_before = m_apb_pend;
      apb_apply = m_apb_pend & ~later_of(m_a_held, m_a_zone, m_sel);
      lms_apply = lms_copy_req & ~m_ack_q & ~later_of(m_a_held, m_a_zone, lms_copy_zone) & ~apb_apply;
      rd_snapshot = (lms_rd_zone < ZONES) ? m_table[lms_rd_zone] : '0;
      if (apb_apply) begin
        if (m_sel < ZONES) begin
          m_table[m_sel] = {m_stage[2], m_stage[1], m_stage[0]};
        end
        m_apb_pend = 1'b0;
        apb_applies++;
        last_apb_apply = cycle;
      end
      if (lms_apply) begin
        if (lms_copy_zone < ZONES) begin
          m_table[lms_copy_zone] = lms_copy_entry;
        end
        lms_applies++;
        last_lms_apply = cycle;
      end
      m_ack_q = lms_apply;
      m_rd_entry = rd_snapshot;

      // lookup of the sample that was in the input register
      looked = (m_a_zone < ZONES) ? m_table[m_a_zone] : '0;
      o = m_a_burst ? correct(looked, m_a_i, m_a_q) : 28'd0;
      for (int k = 0; k < LAT_CR - 1; k++) begin
        exp_data[k] = exp_data[k + 1];
        exp_burst[k] = exp_burst[k + 1];
        exp_first[k] = exp_first[k + 1];
        exp_zone[k] = exp_zone[k + 1];
        exp_entry[k] = exp_entry[k + 1];
      end
      exp_data[LAT_CR - 2] = o;
      exp_burst[LAT_CR - 2] = m_a_burst;
      exp_first[LAT_CR - 2] = m_a_first;
      exp_zone[LAT_CR - 2] = m_a_zone;
      exp_entry[LAT_CR - 2] = looked;

      // register writes take effect at the request edge
      if (rb_req && rb_write) begin
        case (rb_addr)
          12'h300: begin
            if (!pend_before && rb_wdata[4:0] < ZONES) begin
              m_sel = rb_wdata[4:0];
            end
          end
          12'h304: begin
            if (!pend_before) begin
              m_stage[0] = rb_wdata;
            end
          end
          12'h308: begin
            if (!pend_before) begin
              m_stage[1] = rb_wdata;
            end
          end
          12'h30C: begin
            if (!pend_before) begin
              m_stage[2] = rb_wdata;
            end
          end
          12'h310: begin
            if (!pend_before) begin
              m_apb_pend = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end

      // input register
      m_a_i = rs_i;
      m_a_q = rs_q;
      // a later sample of a burst holds its zone, valid or not
      m_a_burst = rs_valid & rs_burst;
      m_a_held = rs_burst & ~rs_first;
      m_a_first = rs_first;
      m_a_zone = rs_zone;
      if (rs_first && rs_burst && first_rs_first < 0) begin
        first_rs_first = cycle;
      end
    end
  end

  // The model takes a sample at the edge that loads the input register, so
  // it enters the expected pipeline at index LAT_CR-2 and reaches the port
  // LAT_CR cycles after the cycle in which it was driven.

  // LMS side: the engine drops its request at the edge that shows the ack
  always @(posedge clk) begin
    if (lms_copy_ack) begin
      lms_copy_req <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  // One burst stream process: bursts are queued as {gap, zone, length}.
  int q_gap [$];
  int q_zone [$];
  int q_len [$];
  logic stream_busy = 1'b0;
  int   cur_zone = -1;
  int   data_mode = 0;

  function automatic logic [15:0] sample_value();
    int r;
    r = $urandom_range(0, 9);
    if (data_mode == 1 || r == 0) begin
      return ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
    end
    if (r == 1) begin
      return 16'($urandom_range(0, 65535));
    end
    return 16'($signed($urandom_range(0, 24000)) - 12000);
  endfunction

  initial begin : stream
    forever begin
      @(negedge clk);
      if (q_gap.size() > 0 && !rst) begin
        int gap;
        int zone;
        int len;
        stream_busy = 1'b1;
        gap = q_gap.pop_front();
        zone = q_zone.pop_front();
        len = q_len.pop_front();
        for (int g = 0; g < gap; g++) begin
          rs_burst = 1'b0;
          rs_first = 1'b0;
          rs_i = 16'($urandom_range(0, 65535));
          rs_q = 16'($urandom_range(0, 65535));
          rs_zone = 5'($urandom_range(0, 31));
          @(negedge clk);
        end
        cur_zone = zone;
        for (int m = 0; m < len; m++) begin
          rs_burst = 1'b1;
          rs_first = (m == 0);
          rs_zone = 5'(zone);
          rs_i = sample_value();
          rs_q = sample_value();
          if (m + 1 < len) begin
            @(negedge clk);
          end
        end
        cur_zone = -1;
        stream_busy = (q_gap.size() > 0);
      end else begin
        rs_burst = 1'b0;
        rs_first = 1'b0;
        rs_i = '0;
        rs_q = '0;
        rs_zone = '0;
        stream_busy = 1'b0;
      end
    end
  end

  task automatic burst(input int gap, input int zone, input int len);
    q_gap.push_back(gap);
    q_zone.push_back(zone);
    q_len.push_back(len);
    stream_busy = 1'b1;
  endtask

  task automatic wait_stream();
    while (stream_busy || q_gap.size() > 0) begin
      @(negedge clk);
    end
    repeat (LAT_CR + 2) @(negedge clk);
  endtask

  task automatic wait_zone(input int zone);
    while (cur_zone != zone) begin
      @(negedge clk);
    end
  endtask

  // Register access with the checks every access gets
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic err);
    int waited;
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    rb_write = 1'b0;
    rb_addr = 12'($urandom_range(0, 4095)) & 12'hFFC;
    rb_wdata = $urandom();
    waited = 0;
    while (rb_ack !== 1'b1) begin
      if (rb_rdata !== 32'd0 || rb_err !== 1'b0) begin
        fail("rdata or err without ack");
      end
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        fail("no ack");
        break;
      end
    end
    rdata = rb_rdata;
    err = rb_err;
    @(negedge clk);
    if (rb_ack !== 1'b0) begin
      fail("ack longer than one cycle");
    end
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] wdata, input logic exp_err);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, addr, wdata, rdata, err);
    if (err !== exp_err) begin
      fail($sformatf("write %h err %b, expected %b", addr, err, exp_err));
    end
    if (rdata !== 32'd0) begin
      fail("write returned data");
    end
  endtask

  task automatic rd(input logic [11:0] addr, input logic [31:0] exp_data, input logic exp_err);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (err !== exp_err || rdata !== exp_data) begin
      fail($sformatf("read %h gave %h err %b, expected %h err %b", addr, rdata, err, exp_data, exp_err));
    end
  endtask

  function automatic logic [95:0] random_entry();
    logic [95:0] e;
    for (int k = 0; k < 4; k++) begin
      e[16*k +: 16] = 16'($signed($urandom_range(0, 40000)) - 20000);
    end
    e[79:64] = 16'($signed($urandom_range(0, 4000)) - 2000);
    e[95:80] = 16'($signed($urandom_range(0, 4000)) - 2000);
    if ($urandom_range(0, 7) == 0) begin
      e[15:0] = 16'h8000;
      e[31:16] = 16'h8000;
      e[79:64] = 16'h7FFF;
    end
    return e;
  endfunction

  task automatic stage(input int zone, input logic [95:0] e);
    wr(12'h300, 32'(zone), 1'b0);
    wr(12'h304, e[31:0], 1'b0);
    wr(12'h308, e[63:32], 1'b0);
    wr(12'h30C, e[95:64], 1'b0);
  endtask

  task automatic commit_zone(input int zone, input logic [95:0] e);
    stage(zone, e);
    wr(12'h310, $urandom(), 1'b0);
  endtask

  task automatic check_live(input int zone);
    wr(12'h300, 32'(zone), 1'b0);
    rd(12'h318, m_table[zone][31:0], 1'b0);
    rd(12'h31C, m_table[zone][63:32], 1'b0);
    rd(12'h320, m_table[zone][95:64], 1'b0);
  endtask

  task automatic wait_apb_idle();
    logic [31:0] rdata;
    logic err;
    int n;
    n = 0;
    do begin
      reg_access(1'b0, 12'h314, 32'd0, rdata, err);
      n++;
    end while (rdata[0] && n < 5000);
    if (rdata[0]) begin
      fail("APB copy never applied");
    end
  endtask

  task automatic lms_copy(input int zone, input logic [95:0] e);
    lms_copy_zone = 5'(zone);
    lms_copy_entry = e;
    lms_copy_req = 1'b1;
  endtask

  task automatic wait_lms_idle();
    int n;
    n = 0;
    while (lms_copy_req && n < 10000) begin
      @(negedge clk);
      n++;
    end
    if (lms_copy_req) begin
      fail("LMS copy never applied");
    end
  endtask

  // random lms_rd_zone every cycle
  always @(negedge clk) begin
    lms_rd_zone <= 5'($urandom_range(0, 19));
  end

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------
  logic [95:0] e_old;
  logic [95:0] e_new;
  logic [95:0] e_lms;
  int apb_before;
  int lms_before;

  initial begin : main
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // reset state: identity everywhere
    $display("case reset");
    for (int z = 0; z < ZONES; z++) begin
      check_live(z);
    end
    rd(12'h314, 32'd0, 1'b0);
    rd(12'h300, 32'd19, 1'b0);

    // register map
    $display("case registers");
    wr(12'h300, 32'd20, 1'b1);
    wr(12'h300, 32'd31, 1'b1);
    wr(12'h300, 32'hFFFF_FFE5, 1'b0);
    rd(12'h300, 32'd5, 1'b0);
    wr(12'h304, 32'h1234_5678, 1'b0);
    rd(12'h304, 32'h1234_5678, 1'b0);
    wr(12'h308, 32'h9ABC_DEF0, 1'b0);
    rd(12'h308, 32'h9ABC_DEF0, 1'b0);
    wr(12'h30C, 32'h0F0F_F0F0, 1'b0);
    rd(12'h30C, 32'h0F0F_F0F0, 1'b0);
    rd(12'h310, 32'd0, 1'b0);
    wr(12'h314, 32'd1, 1'b1);
    wr(12'h318, 32'd1, 1'b1);
    wr(12'h31C, 32'd1, 1'b1);
    wr(12'h320, 32'd1, 1'b1);
    rd(12'h324, 32'd0, 1'b1);
    wr(12'h324, 32'd0, 1'b1);
    rd(12'h3FC, 32'd0, 1'b1);
    rd(12'h380, 32'd0, 1'b1);
    wr(12'h301 & 12'hFFC, 32'd3, 1'b0);

    // identity bursts with full-scale data
    $display("case identity");
    data_mode = 1;
    burst(3, 0, 40);
    burst(0, 7, 30);
    wait_stream();
    data_mode = 0;

    // random entries in every zone, then bursts of random zones
    $display("case random zones");
    for (int z = 0; z < ZONES; z++) begin
      commit_zone(z, random_entry());
      wait_apb_idle();
    end
    for (int z = 0; z < ZONES; z++) begin
      check_live(z);
    end
    for (int b = 0; b < 60; b++) begin
      burst($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 30), $urandom_range(0, 19), $urandom_range(1, 200));
    end
    wait_stream();

    // commit to the zone of the burst that is playing
    $display("case commit during burst");
    e_new = random_entry();
    stage(4, e_new);
    burst(5, 4, 400);
    burst(0, 4, 100);
    wait_zone(4);
    repeat (20) @(negedge clk);
    apb_before = apb_applies;
    wr(12'h310, 32'd0, 1'b0);
    rd(12'h314, 32'd1, 1'b0);
    // staging refused while pending, reads still answered
    wr(12'h300, 32'd3, 1'b1);
    wr(12'h304, 32'h1111_1111, 1'b1);
    wr(12'h308, 32'h2222_2222, 1'b1);
    wr(12'h30C, 32'h3333_3333, 1'b1);
    wr(12'h310, 32'd0, 1'b1);
    rd(12'h300, 32'd4, 1'b0);
    rd(12'h304, e_new[31:0], 1'b0);
    rd(12'h308, e_new[63:32], 1'b0);
    rd(12'h30C, e_new[95:64], 1'b0);
    rd(12'h318, m_table[4][31:0], 1'b0);
    if (apb_applies != apb_before) begin
      fail("copy applied inside the burst");
    end
    wait_apb_idle();
    if (m_table[4] !== e_new) begin
      fail("model did not take the copy");
    end
    wait_stream();
    check_live(4);

    // commit while another zone plays: applies at once
    $display("case commit other zone");
    e_new = random_entry();
    stage(6, e_new);
    burst(2, 9, 300);
    wait_zone(9);
    repeat (10) @(negedge clk);
    apb_before = apb_applies;
    wr(12'h310, 32'd0, 1'b0);
    repeat (2) @(negedge clk);
    if (apb_applies != apb_before + 1) begin
      fail("copy to an idle zone waited");
    end
    wait_stream();
    check_live(6);

    // APB and LMS copies to the same zone, both held by its burst
    $display("case collision same zone");
    e_new = random_entry();
    e_lms = random_entry();
    stage(11, e_new);
    burst(2, 11, 500);
    burst(30, 11, 50);
    wait_zone(11);
    repeat (10) @(negedge clk);
    wr(12'h310, 32'd0, 1'b0);
    lms_copy(11, e_lms);
    repeat (5) @(negedge clk);
    rd(12'h314, 32'd3, 1'b0);
    wait_lms_idle();
    if (last_lms_apply != last_apb_apply + 1) begin
      fail($sformatf("LMS copy at %0d, APB copy at %0d", last_lms_apply, last_apb_apply));
    end
    if (m_table[11] !== e_lms) begin
      fail("LMS copy did not win the zone");
    end
    wait_stream();
    check_live(11);

    // APB and LMS copies to different zones pending from the same cycle
    $display("case collision different zones");
    e_new = random_entry();
    e_lms = random_entry();
    stage(12, e_new);
    burst(2, 1, 100);
    wait_zone(1);
    rb_req = 1'b1;
    rb_write = 1'b1;
    rb_addr = 12'h310;
    rb_wdata = '0;
    @(negedge clk);
    rb_req = 1'b0;
    rb_write = 1'b0;
    lms_copy(13, e_lms);
    @(negedge clk);
    @(negedge clk);
    if (last_lms_apply != last_apb_apply + 1) begin
      fail($sformatf("different zones: LMS copy at %0d, APB copy at %0d", last_lms_apply, last_apb_apply));
    end
    wait_lms_idle();
    wait_stream();
    check_live(12);
    check_live(13);

    // LMS copy to a zone that is playing waits for its end
    $display("case LMS copy waits");
    e_lms = random_entry();
    burst(2, 15, 300);
    burst(0, 15, 40);
    wait_zone(15);
    repeat (10) @(negedge clk);
    lms_before = lms_applies;
    lms_copy(15, e_lms);
    repeat (100) @(negedge clk);
    if (lms_applies != lms_before) begin
      fail("LMS copy applied inside the burst");
    end
    wait_lms_idle();
    wait_stream();
    check_live(15);

    // copies pending over back-to-back bursts of the zone
    $display("case back-to-back");
    e_new = random_entry();
    stage(2, e_new);
    burst(1, 2, 200);
    burst(0, 2, 200);
    burst(0, 3, 100);
    wait_zone(2);
    repeat (5) @(negedge clk);
    wr(12'h310, 32'd0, 1'b0);
    wait_apb_idle();
    wait_stream();

    // invalid samples leave the DAC at zero but still hold the zone
    $display("case rs_valid");
    e_new = random_entry();
    stage(5, e_new);
    burst(2, 5, 120);
    wait_zone(5);
    repeat (10) @(negedge clk);
    apb_before = apb_applies;
    wr(12'h310, 32'd0, 1'b0);
    rs_valid = 1'b0;
    repeat (3) @(negedge clk);
    rs_valid = 1'b1;
    repeat (3) @(negedge clk);
    if (apb_applies != apb_before) begin
      fail("copy applied in a hole of the burst");
    end
    wait_apb_idle();
    wait_stream();

    // an APB commit and an LMS copy into every zone, each zone read back after both
    $display("case every zone");
    for (int z = 0; z < ZONES; z++) begin
      commit_zone(z, random_entry());
      wait_apb_idle();
      lms_copy((z + 7) % ZONES, random_entry());
      wait_lms_idle();
    end
    for (int z = 0; z < ZONES; z++) begin
      check_live(z);
    end

    // long random run with copies from both sides
    $display("case random traffic");
    for (int b = 0; b < 40; b++) begin
      burst($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 40), $urandom_range(0, 19), $urandom_range(1, 300));
    end
    for (int n = 0; n < 30; n++) begin
      repeat ($urandom_range(5, 200)) @(negedge clk);
      if (!lms_copy_req) begin
        lms_copy($urandom_range(0, 19), random_entry());
      end
      commit_zone($urandom_range(0, 19), random_entry());
      wait_apb_idle();
    end
    wait_lms_idle();
    wait_stream();
    for (int z = 0; z < ZONES; z++) begin
      check_live(z);
    end

    $display("LAT_CR measured %0d (first rs_first cycle %0d, first dac_burst cycle %0d), %0d burst samples, %0d APB and %0d LMS copies", first_dac_burst - first_rs_first, first_rs_first, first_dac_burst, burst_samples, apb_applies, lms_applies);
    if (first_dac_burst - first_rs_first != LAT_CR) begin
      fail("latency differs from LAT_CR");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #2000000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
