// Unit test of the burst buffer and scheduler, both clocks at their real periods
`timescale 1ns/1ps

module tb_burst_buf;

  parameter int LANES = 8;

  localparam int S = 192 / LANES;
  localparam int D = 52;
  localparam int LAT_SCHED = 5;
  // Core cycles from a rejected descriptor's handshake, or its stream's last beat, to its count
  localparam int REJECT_CYCLES = 100;
  localparam realtime CORE_HALF = 0.357;
  localparam realtime MDM_HALF = 1.4285;
  localparam realtime APB_HALF = 5.0;
  localparam realtime HOLD = 0.05;

  // Outcomes
  localparam int SENT = 0;
  localparam int LATE = 1;
  localparam int REJECTED = 2;
  localparam int FLUSHED = 3;

  typedef struct {
    logic [31:0] start;
    int          len;
    int          set;
    int          zone;
    int          gain;
    int          beats;
    int          base;
    int          outcome;
    bit          hold_last;
    bit          hold_desc;
    int          stream_after;
    int          desc_after;
    int          bank;
    int          first_edge;
  } burst_t;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mdm_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mdm_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rst;
  logic rst_mdm;
  logic rst_apb;
  logic core_xrst_apb;
  logic apb_xrst_core;
  logic apb_rst_req;
  logic core_xrst;
  logic mdm_xrst;
  logic mdm_rst_req;
  logic mdm_link_locked;
  logic core_link_locked;

  // Modem ports
  logic [63:0] sym_tdata = '0;
  logic        sym_tvalid = 1'b0;
  logic        sym_tlast = 1'b0;
  logic        sym_tready;
  logic [63:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;

  // Core ports
  logic [31:0] net_time;
  logic [19:0] coef_valid = '1;
  logic        rb_req = 1'b0;
  logic        rb_write = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        rb_err;
  logic        slot_start;
  logic [11:0] slot_sym_i;
  logic [11:0] slot_sym_q;
  logic        slot_first;
  logic        slot_burst;
  logic [4:0]  burst_set;
  logic [4:0]  burst_zone;
  logic [10:0] burst_gain;
  logic        burst_active;

  // Scenario
  burst_t      bursts[$];
  logic [63:0] beat_mem[$];
  int          expect_sent[$];
  int          errors = 0;
  int          stream_next = 0;
  int          desc_next = 0;
  bit          modem_abort = 1'b0;
  int          stream_bank_base = 0;
  int          gap_percent = 0;
  int          late_expect = 0;
  int          invalid_expect = 0;
  int          sent_expect = 0;
  int          seed = 1;
  string       test_name;

  // Core time
  longint      cycle = 0;
  logic [31:0] time0;

  // Monitor state
  int          current = -1;
  longint      current_first = 0;
  int          slot_index = 0;
  longint      last_slot_edge = -1;
  longint      zero_from = -1;
  longint      zero_window = -1;
  int          sent_seen = 0;
  longint      handshakes = 0;
  logic        sym_ready_pre = 1'b0;
  logic        desc_ready_pre = 1'b0;

  // Ownership returns
  int          return_queue[8][$];
  logic [7:0]  ret_prev;
  bit          ret_watch = 1'b0;

  // Unit under test
  txf_burst_buf #(.LANES(LANES)) dut (
    .mdm_clk          (mdm_clk),
    .mdm_xrst         (mdm_xrst),
    .mdm_link_locked  (mdm_link_locked),
    .mdm_rst_req      (mdm_rst_req),
    .sym_tdata        (sym_tdata),
    .sym_tvalid       (sym_tvalid),
    .sym_tlast        (sym_tlast),
    .sym_tready       (sym_tready),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .core_clk         (core_clk),
    .rst              (rst),
    .core_xrst        (core_xrst),
    .core_link_locked (core_link_locked),
    .net_time         (net_time),
    .coef_valid       (coef_valid),
    .rb_req           (rb_req),
    .rb_write         (rb_write),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .rb_err           (rb_err),
    .slot_start       (slot_start),
    .slot_sym_i       (slot_sym_i),
    .slot_sym_q       (slot_sym_q),
    .slot_first       (slot_first),
    .slot_burst       (slot_burst),
    .burst_set        (burst_set),
    .burst_zone       (burst_zone),
    .burst_gain       (burst_gain),
    .burst_active     (burst_active),
    .scan_en          (1'b0)
  );

  // The crossing resets come from the reset controller itself
  txf_reset_ctrl u_resets (
    .core_clk         (core_clk),
    .mdm_clk          (mdm_clk),
    .apb_clk          (apb_clk),
    .core_rst_n       (core_rst_n),
    .mdm_rst_n        (mdm_rst_n),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (1'b0),
    .rst_core         (rst),
    .rst_mdm          (rst_mdm),
    .rst_apb          (rst_apb),
    .core_xrst_mdm    (core_xrst),
    .mdm_xrst_core    (mdm_xrst),
    .core_xrst_apb    (core_xrst_apb),
    .apb_xrst_core    (apb_xrst_core),
    .mdm_rst_req      (mdm_rst_req),
    .apb_rst_req      (apb_rst_req),
    .mdm_link_locked  (mdm_link_locked),
    .core_link_locked (core_link_locked)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  initial begin
    #(MDM_HALF * 0.37);
    forever #(MDM_HALF) mdm_clk = ~mdm_clk;
  end

  // Network time counts core edges
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    net_time <= net_time + 32'd1;
  end

  // ---------------------------------------------------------------------------------------------
  // Helpers

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [23:0] symbol(input int index, input int j);
    logic [63:0] word;
    word = beat_mem[bursts[index].base + j / 2];
    if (j % 2 == 0) begin
      return {word[27:16], word[11:0]};
    end
    return {word[59:48], word[43:32]};
  endfunction

  function automatic int used_beats(input int index);
    return (bursts[index].beats > 512) ? 512 : bursts[index].beats;
  endfunction

  // Start times relative to the current cycle
  function automatic logic [31:0] time_at(input longint edge_index);
    return time0 + 32'(edge_index);
  endfunction

  function automatic longint edge_of(input logic [31:0] start);
    logic [31:0] diff;
    diff = start - time0 - 32'(cycle);
    return cycle + longint'($signed(diff));
  endfunction

  // Adds a burst; returns its index
  function automatic int add_burst(input logic [31:0] start, input int len, input int set, input int zone,
                                   input int gain, input int beats, input int outcome);
    burst_t b;
    logic [63:0] word;
    b.start = start;
    b.len = len;
    b.set = set;
    b.zone = zone;
    b.gain = gain;
    b.beats = beats;
    b.base = beat_mem.size();
    b.outcome = outcome;
    b.hold_last = 1'b0;
    b.hold_desc = 1'b0;
    b.stream_after = 0;
    b.desc_after = 0;
    b.bank = -1;
    b.first_edge = -1;
    for (int i = 0; i < beats; i++) begin
      word = {$urandom(), $urandom()};
      if (word[11:0] == 12'd0) begin
        word[0] = 1'b1;
      end
      if (word[43:32] == 12'd0) begin
        word[32] = 1'b1;
      end
      beat_mem.push_back(word);
    end
    bursts.push_back(b);
    if (outcome == SENT) begin
      expect_sent.push_back(bursts.size() - 1);
      sent_expect++;
    end else if (outcome == LATE) begin
      late_expect++;
    end else if (outcome == REJECTED) begin
      invalid_expect++;
    end
    return bursts.size() - 1;
  endfunction

  function automatic int add_sent(input logic [31:0] start, input int len);
    int set;
    do begin
      set = $urandom_range(0, 19);
    end while (!coef_valid[set]);
    return add_burst(start, len, set, $urandom_range(0, 19), $urandom_range(0, 2047), (len + 1) / 2, SENT);
  endfunction

  function automatic int burst_slots(input int len);
    return (len + D) * S;
  endfunction

  // Expected returns: every macro that a stream burst used, in stream order
  task automatic plan_returns(input int first, input int last);
    int used;
    for (int index = first; index <= last; index++) begin
      bursts[index].bank = (index - stream_bank_base) % 2;
      used = used_beats(index);
      for (int m = 0; m <= (used - 1) / 128; m++) begin
        return_queue[bursts[index].bank * 4 + m].push_back(index);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Modem drivers

  task automatic wait_past(input logic [31:0] start);
    while ($signed(net_time - start) <= 0 && !modem_abort) begin
      @(posedge core_clk);
    end
  endtask

  task automatic stream_driver();
    int index;
    int i;
    forever begin
      @(posedge mdm_clk);
      if (modem_abort || stream_next >= bursts.size()) begin
        continue;
      end
      index = stream_next;
      if (cycle < bursts[index].stream_after) begin
        continue;
      end
      i = 0;
      while (i < bursts[index].beats && !modem_abort) begin
        if (i == bursts[index].beats - 1 && bursts[index].hold_last) begin
          wait_past(bursts[index].start);
          @(posedge mdm_clk);
        end
        while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
          @(posedge mdm_clk);
        end
        #(HOLD);
        sym_tdata = beat_mem[bursts[index].base + i];
        sym_tlast = (i == bursts[index].beats - 1);
        sym_tvalid = 1'b1;
        forever begin
          @(posedge mdm_clk);
          if (modem_abort || sym_ready_pre) begin
            break;
          end
        end
        #(HOLD);
        sym_tvalid = 1'b0;
        i++;
      end
      if (!modem_abort) begin
        stream_next = index + 1;
      end
    end
  endtask

  task automatic desc_driver();
    int index;
    burst_t b;
    forever begin
      @(posedge mdm_clk);
      if (modem_abort || desc_next >= bursts.size()) begin
        continue;
      end
      index = desc_next;
      b = bursts[index];
      if (cycle < b.desc_after) begin
        continue;
      end
      if (b.hold_desc) begin
        wait_past(b.start);
        @(posedge mdm_clk);
      end
      #(HOLD);
      desc_data = {11'(b.gain), 5'(b.zone), 5'(b.set), 11'(b.len), b.start};
      desc_valid = 1'b1;
      forever begin
        @(posedge mdm_clk);
        if (modem_abort || desc_ready_pre) begin
          break;
        end
      end
      #(HOLD);
      desc_valid = 1'b0;
      if (!modem_abort) begin
        desc_next = index + 1;
      end
    end
  endtask

  // Ready as it stands at the coming rising edge; it changes only after a rising edge
  always @(negedge mdm_clk) begin
    sym_ready_pre = sym_tready;
    desc_ready_pre = desc_ready;
  end

  always @(posedge mdm_clk) begin
    if (sym_tvalid && sym_ready_pre) begin
      handshakes++;
    end
  end

  // No transfer while the modem reset port is low, or from the third mdm_clk edge of a core
  // reset until the modem reset
  int  core_reset_edges = -1;

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
  end

  always @(negedge mdm_rst_n) begin
    core_reset_edges = -1;
  end

  always @(posedge mdm_clk) begin
    if (core_reset_edges >= 0) begin
      core_reset_edges++;
    end
    // The ports as they stand at this edge, an asynchronous reset included
    if ((sym_tvalid && sym_tready) || (desc_valid && desc_ready)) begin
      if (!mdm_rst_n) begin
        fail("transfer while mdm_rst_n is low");
      end
      if (core_reset_edges >= 3) begin
        fail($sformatf("transfer at mdm_clk edge %0d of a core reset", core_reset_edges));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slot monitor
  // Values read here are those of the cycle that ends at this edge.

  always @(posedge core_clk) begin
    longint edge_now;
    logic [23:0] want;
    logic [23:0] got;
    edge_now = cycle;
    if (rst) begin
      current = -1;
      last_slot_edge = -1;
    end else begin
      // Free-running slot starts
      if (slot_start) begin
        if (last_slot_edge >= 0 && !slot_first && edge_now - last_slot_edge != S) begin
          fail($sformatf("slot start after %0d cycles", edge_now - last_slot_edge));
        end
        if (last_slot_edge >= 0 && slot_first && edge_now - last_slot_edge > S) begin
          fail($sformatf("restart slot after %0d cycles", edge_now - last_slot_edge));
        end
        last_slot_edge = edge_now;
      end
      if (slot_first && !slot_start) begin
        fail("slot_first without slot_start");
      end

      // End of the current burst
      if (current >= 0 && edge_now - current_first == burst_slots(bursts[current].len)) begin
        current = -1;
      end

      // Release
      if (slot_first) begin
        if (current >= 0) begin
          fail($sformatf("burst %0d released while burst %0d plays", expect_sent.size() ? expect_sent[0] : -1, current));
        end
        if (expect_sent.size() == 0) begin
          fail("release without an expected burst");
        end else begin
          current = expect_sent.pop_front();
          current_first = edge_now;
          bursts[current].first_edge = int'(edge_now);
          slot_index = 0;
          sent_seen++;
          if (edge_now - 1 - edge_of(bursts[current].start) != LAT_SCHED) begin
            fail($sformatf("burst %0d: release edge %0d, slot_first at %0d", current, edge_of(bursts[current].start), edge_now - 1));
          end
        end
      end

      // Burst window
      if (current >= 0) begin
        if (!burst_active || !slot_burst) begin
          fail($sformatf("burst %0d: burst_active low at cycle %0d of the burst", current, edge_now - current_first));
        end
        if (burst_set != 5'(bursts[current].set) || burst_zone != 5'(bursts[current].zone) || burst_gain != 11'(bursts[current].gain)) begin
          fail($sformatf("burst %0d: parameters %0d %0d %0d", current, burst_set, burst_zone, burst_gain));
        end
        if ((edge_now - current_first) % S == 0) begin
          if (!slot_start) begin
            fail($sformatf("burst %0d: no slot start at slot %0d", current, slot_index));
          end
          want = (slot_index < bursts[current].len) ? symbol(current, slot_index) : 24'd0;
          got = {slot_sym_q, slot_sym_i};
          if (zero_from >= 0 && edge_now >= zero_from && got == 24'd0) begin
            want = 24'd0;
          end
          if (zero_window >= 0 && edge_now >= zero_window) begin
            want = 24'd0;
          end
          if (got != want) begin
            fail($sformatf("burst %0d slot %0d: symbol %h, expected %h", current, slot_index, got, want));
          end
          slot_index++;
        end else if (slot_start) begin
          fail($sformatf("burst %0d: slot start inside slot %0d", current, slot_index));
        end
      end else begin
        if (burst_active || slot_burst) begin
          fail("burst_active outside a burst");
        end
        if (slot_start && (slot_sym_i != 0 || slot_sym_q != 0)) begin
          fail("symbol outside a burst");
        end
      end
    end
  end

  // Ownership returns, checked against the read schedule of each released burst
  always @(posedge core_clk) begin
    logic [7:0] ret_now;
    int index;
    int words;
    int last_word;
    longint want;
    longint first;
    ret_now = dut.u_read.ret_tgl;
    if (core_xrst) begin
      ret_prev = 8'h00;
    end else if (ret_watch) begin
      for (int m = 0; m < 8; m++) begin
        if (ret_now[m] != ret_prev[m]) begin
          if (return_queue[m].size() == 0) begin
            fail($sformatf("macro %0d returned with no burst in it", m));
          end else begin
            index = return_queue[m].pop_front();
            if (bursts[index].outcome == SENT) begin
              words = (bursts[index].len + 1) / 2;
              last_word = (m % 4) * 128 + 127;
              if (last_word > words - 1) begin
                last_word = words - 1;
              end
              // slot_first is high in the cycle that starts at release edge + LAT_SCHED
              first = edge_of(bursts[index].start) + LAT_SCHED;
              want = (last_word == 0) ? first - 2 : first + 2 * last_word * S - 2;
              if (cycle - 1 != want) begin
                fail($sformatf("macro %0d of burst %0d returned at edge %0d, expected %0d", m, index, cycle - 1, want));
              end
            end
          end
        end
      end
    end
    ret_prev = ret_now;
  end

  // Macro use
  // Every symbol that the slot monitor checks has passed through one macro, so a test that
  // writes and reads every macro of both banks checks each one's clock gates and ports.
  int macro_writes[8] = '{default: 0};
  int macro_reads[8] = '{default: 0};

  always @(posedge mdm_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (dut.mem_wen[m] === 1'b1) begin
        macro_writes[m]++;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (dut.mem_ren[m] === 1'b1) begin
        macro_reads[m]++;
      end
    end
  end

  task automatic check_every_macro();
    for (int m = 0; m < 8; m++) begin
      if (macro_writes[m] < 128 || macro_reads[m] < 128) begin
        fail($sformatf("macro %0d: %0d writes and %0d reads, fewer than a full macro", m, macro_writes[m], macro_reads[m]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register access

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    @(posedge core_clk);
    #(HOLD);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    @(posedge core_clk);
    #(HOLD);
    rb_req = 1'b0;
    forever begin
      @(negedge core_clk);
      if (rb_ack) begin
        break;
      end
    end
    rdata = rb_rdata;
    err = rb_err;
    if (write && rdata != 0) begin
      fail("read data on a write");
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    logic err;
    reg_access(1'b0, addr, 32'd0, value, err);
    if (err || value != want) begin
      fail($sformatf("register %h: %h err %0d, expected %h", addr, value, err, want));
    end
  endtask

  task automatic check_counters();
    reg_check(12'h108, 32'(late_expect));
    reg_check(12'h10C, 32'(invalid_expect));
    reg_check(12'h110, 32'(sent_expect % 65536));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sequencing

  task automatic run_until_done(input int extra);
    longint limit;
    int last;
    last = bursts.size() - 1;
    limit = cycle + 4000000;
    while ((expect_sent.size() != 0 || current >= 0 || stream_next < bursts.size() || desc_next < bursts.size()) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("time-out: %0d bursts not released, stream at %0d, descriptors at %0d of %0d", expect_sent.size(), stream_next, desc_next, bursts.size()));
    end
    repeat (extra) @(posedge core_clk);
  endtask

  task automatic check_ownership();
    repeat (20) @(posedge core_clk);
    for (int m = 0; m < 8; m++) begin
      if (return_queue[m].size() != 0) begin
        fail($sformatf("macro %0d: %0d returns missing", m, return_queue[m].size()));
      end
    end
    if (dut.u_write.hand_tgl != dut.u_read.ret_tgl) begin
      fail($sformatf("macros still with the core: %b", dut.u_write.hand_tgl ^ dut.u_read.ret_tgl));
    end
    if (dut.u_write.done_tgl != dut.u_read.ack_tgl) begin
      fail("bank information not acknowledged");
    end
  endtask

  task automatic power_up();
    time0 = 32'hFFFF_F000 + 32'($urandom_range(0, 4095));
    net_time = time0;
    core_rst_n = 1'b0;
    mdm_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(60.0);
    mdm_rst_n = 1'b1;
    #(40.0);
    @(posedge core_clk);
    ret_watch = 1'b1;
  endtask

  // Modem reset, as the modem and its reset port see it
  task automatic modem_reset(input realtime length, input int resume_at);
    modem_abort = 1'b1;
    mdm_rst_n = 1'b0;
    #(0.01);
    if (sym_tready !== 1'b0 || desc_ready !== 1'b0) begin
      fail("modem ports open during the modem reset request");
    end
    #(length);
    mdm_rst_n = 1'b1;
    stream_next = resume_at;
    desc_next = resume_at;
    stream_bank_base = resume_at;
    for (int m = 0; m < 8; m++) begin
      return_queue[m].delete();
    end
    sym_tvalid = 1'b0;
    desc_valid = 1'b0;
    repeat (4) @(posedge mdm_clk);
    modem_abort = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  // Lengths from 1 to 1,024, spaced at the minimum or with gaps
  // A stream burst can fill its bank only after the burst two before has been read, so at
  // 12 lanes a long burst after two short ones needs more than the minimum spacing.
  task automatic test_basic();
    int lengths[$] = '{1, 2, 3, 5, 40, 127, 128, 129, 255, 256, 257, 383, 384, 385, 511, 512, 513, 700, 1023, 1024, 1, 2, 1024, 3};
    logic [31:0] start;
    logic [31:0] earliest;
    int index;
    start = time_at(cycle + 3000);
    foreach (lengths[k]) begin
      if (k >= 2) begin
        earliest = bursts[k - 2].start + 32'(lengths[k - 2] * S + 4 * ((lengths[k] + 1) / 2) + 400);
        if ($signed(earliest - start) > 0) begin
          start = earliest;
        end
      end
      index = add_sent(start, lengths[k]);
      if (lengths[k] > 1000) begin
        bursts[index].gain = 2047;
        bursts[index].set = 19;
        bursts[index].zone = 19;
      end
      start = start + 32'(burst_slots(lengths[k])) + 32'((k % 3 == 0) ? 0 : $urandom_range(1, 400));
    end
    plan_returns(0, bursts.size() - 1);
    run_until_done(200);
    check_every_macro();
  endtask

  // A release at every phase of the free-running slot
  task automatic test_offsets();
    logic [31:0] start;
    int len;
    start = time_at(cycle + 3000);
    for (int k = 0; k < 2 * S; k++) begin
      len = 2 + k % 3;
      void'(add_sent(start, len));
      start = start + 32'(burst_slots(len) + (k % S) + (k >= S ? S : 0));
    end
    plan_returns(0, bursts.size() - 1);
    run_until_done(200);
  endtask

  // Long, short, long at the earliest releases: no burst may be dropped
  task automatic test_longshort();
    int lengths[$] = '{1024, 16, 1024, 16, 1024, 1, 1024, 2, 1024};
    logic [31:0] start;
    start = time_at(cycle + 4000);
    foreach (lengths[k]) begin
      void'(add_sent(start, lengths[k]));
      start = start + 32'(burst_slots(lengths[k]));
    end
    plan_returns(0, bursts.size() - 1);
    run_until_done(200);
  endtask

  // Late bursts: inside the drain, stream or descriptor after the start, and replacement
  task automatic test_late();
    logic [31:0] start;
    int index;
    start = time_at(cycle + 3000);
    void'(add_sent(start, 40));
    // one cycle inside the drain, then a burst one cycle later
    start = start + 32'(burst_slots(40));
    void'(add_burst(start - 1, 10, 1, 1, 100, 5, LATE));
    void'(add_sent(start, 7));
    // exactly at the end of the drain, after a late one two cycles early
    start = start + 32'(burst_slots(7));
    void'(add_burst(start - 2, 20, 2, 2, 100, 10, LATE));
    void'(add_sent(start, 300));
    // last beat after the start
    start = start + 32'(burst_slots(300)) + 5000;
    index = add_burst(start, 600, 3, 3, 5, 300, LATE);
    bursts[index].hold_last = 1'b1;
    start = start + 3000;
    void'(add_sent(start, 33));
    // descriptor after the start
    start = start + 32'(burst_slots(33)) + 3000;
    index = add_burst(start, 64, 4, 4, 5, 32, LATE);
    bursts[index].hold_desc = 1'b1;
    start = start + 3000;
    void'(add_sent(start, 64));
    // start long past, then one in the same cycle as a late one's drop
    start = start + 32'(burst_slots(64)) + 3000;
    index = add_burst(start - 32'd100000, 3, 5, 5, 5, 2, LATE);
    bursts[index].desc_after = int'(edge_of(start)) - 2000;
    void'(add_sent(start, 1025 - 1));
    start = start + 32'(burst_slots(1024));
    void'(add_burst(start - 1, 1024, 6, 6, 7, 512, LATE));
    void'(add_burst(start, 1, 6, 6, 7, 1, SENT));
    plan_returns(0, bursts.size() - 1);
    run_until_done(3000);
  endtask

  // Rejected descriptors, each followed by a good one
  task automatic test_invalid();
    logic [31:0] start;
    int index;
    coef_valid = 20'hFFFFF;
    coef_valid[7] = 1'b0;
    start = time_at(cycle + 3000);
    // set 20, set 31, zone 20, zone 31, length 0, 1,025, 2,047, set 7 not loaded
    void'(add_burst(start, 10, 20, 0, 1, 5, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 10, 31, 0, 1, 5, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 10, 0, 20, 1, 5, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 10, 0, 31, 1, 5, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 0, 0, 0, 1, 1, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 1025, 0, 0, 1, 512, REJECTED));
    start = start + 3000;
    void'(add_burst(start, 2047, 0, 0, 1, 512, REJECTED));
    start = start + 3000;
    void'(add_burst(start, 10, 7, 0, 1, 5, REJECTED));
    start = start + 1500;
    index = add_sent(start, 10);
    bursts[index].set = 6;
    // length against the stream: short, long, odd length with one beat too many
    start = start + 32'(burst_slots(10)) + 100;
    void'(add_burst(start, 10, 0, 0, 1, 4, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 10, 0, 0, 1, 6, REJECTED));
    start = start + 1500;
    void'(add_burst(start, 9, 0, 0, 1, 6, REJECTED));
    start = start + 1500;
    void'(add_sent(start, 9));
    // overlong streams: 513 and 700 beats, and 512 beats for 1,023 symbols
    start = start + 32'(burst_slots(9)) + 3000;
    void'(add_burst(start, 1024, 0, 0, 1, 513, REJECTED));
    start = start + 4000;
    void'(add_burst(start, 1024, 0, 0, 1, 700, REJECTED));
    start = start + 4000;
    void'(add_burst(start, 1023, 0, 0, 1, 512, SENT));
    start = start + 32'(burst_slots(1023));
    // a rejected head replaced at the earliest release
    void'(add_burst(start - 5, 12, 25, 0, 1, 6, REJECTED));
    void'(add_sent(start, 12));
    plan_returns(0, bursts.size() - 1);
    run_until_done(3000);
  endtask

  // Polls INVALID_COUNT until it reads want, for at most REJECT_CYCLES from now
  task automatic expect_invalid(input string what, input int want);
    logic [31:0] value;
    logic err;
    longint from;
    from = cycle;
    do begin
      reg_access(1'b0, 12'h10C, 32'd0, value, err);
    end while (value != 32'(want) && cycle < from + REJECT_CYCLES);
    if (value != 32'(want)) begin
      fail($sformatf("INVALID_COUNT %0d %0d cycles after %s, expected %0d", value, cycle - from, what, want));
    end else begin
      $display("INVALID_COUNT %0d within %0d cycles after %s", want, cycle - from, what);
    end
  endtask

  task automatic wait_descriptor(input int index);
    while (desc_next <= index) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_stream(input int index);
    while (stream_next <= index) begin
      @(posedge core_clk);
    end
  endtask

  // Rejected at the head while its stream is held back past the start time
  task automatic test_invalid_held();
    logic [31:0] start;
    int index;
    start = time_at(cycle + 4000);
    index = add_burst(start, 40, 0, 25, 1, 20, REJECTED);
    bursts[index].stream_after = int'(edge_of(start)) + 1000;
    void'(add_sent(start + 3000, 12));
    plan_returns(0, bursts.size() - 1);
    wait_descriptor(index);
    expect_invalid("the descriptor", 1);
    reg_check(12'h104, 32'h2);
    reg_check(12'h108, 32'd0);

    // no late count at the start edge, nor once the stream is in
    wait_stream(index);
    repeat (20) @(posedge core_clk);
    reg_check(12'h108, 32'd0);
    reg_check(12'h10C, 32'd1);
    reg_check(12'h104, 32'h2);
    run_until_done(200);
  endtask

  // A set judged at the head far ahead of its start and stream, a length only on its stream
  task automatic test_invalid_early();
    logic [31:0] start;
    logic [31:0] value;
    logic err;
    int first;
    int second;
    coef_valid[9] = 1'b0;
    start = time_at(cycle + 30000);
    first = add_burst(start, 40, 9, 0, 1, 20, REJECTED);
    bursts[first].stream_after = int'(cycle) + 6000;
    second = add_burst(start + 3000, 10, 0, 0, 1, 4, REJECTED);
    bursts[second].stream_after = int'(cycle) + 12000;
    void'(add_sent(start + 6000, 12));
    plan_returns(0, bursts.size() - 1);
    wait_descriptor(first);
    expect_invalid("the descriptor", 1);
    reg_check(12'h104, 32'h2);
    repeat (3000) @(posedge core_clk);
    reg_check(12'h10C, 32'd1);
    reg_check(12'h108, 32'd0);
    reg_access(1'b1, 12'h104, 32'h2, value, err);

    // the second head waits for its short stream
    while (cycle < bursts[second].stream_after - 50) begin
      @(posedge core_clk);
    end
    if (stream_next != second || desc_next <= second) begin
      fail($sformatf("stream at burst %0d and descriptors at %0d before the short stream", stream_next, desc_next));
    end
    reg_check(12'h10C, 32'd1);
    reg_check(12'h104, 32'h0);
    wait_stream(second);
    expect_invalid("the short stream", 2);
    reg_check(12'h104, 32'h2);
    reg_check(12'h108, 32'd0);
    run_until_done(200);
  endtask

  // A head naming a set that is loaded while the head waits for its stream
  task automatic test_invalid_set();
    logic [31:0] start;
    int index;
    longint taken;
    coef_valid[7] = 1'b0;
    start = time_at(cycle + 62000);
    index = add_burst(start, 40, 7, 3, 1, 20, REJECTED);
    bursts[index].stream_after = int'(cycle) + 40000;
    void'(add_burst(start + 3000, 16, 7, 3, 500, 8, SENT));
    plan_returns(0, bursts.size() - 1);
    wait_descriptor(index);
    taken = cycle;
    expect_invalid("the descriptor", 1);
    while (cycle < taken + 20000) begin
      @(posedge core_clk);
    end
    coef_valid[7] = 1'b1;
    wait_stream(index);
    repeat (20) @(posedge core_clk);
    reg_check(12'h10C, 32'd1);
    reg_check(12'h108, 32'd0);
    run_until_done(200);
  endtask

  // Modem reset while a rejected head waits for the last beat of its stream
  task automatic test_invalid_reset();
    int index;
    int resume;
    index = add_burst(time_at(cycle + 20000), 40, 0, 25, 1, 20, REJECTED);
    bursts[index].hold_last = 1'b1;
    wait_descriptor(index);
    expect_invalid("the descriptor", 1);
    repeat (500) @(posedge core_clk);
    if (stream_next != index || handshakes != 19) begin
      fail($sformatf("stream at burst %0d after %0d beats, not waiting for its last beat", stream_next, handshakes));
    end

    // counted once, at the head
    resume = bursts.size();
    void'(add_sent(time_at(cycle + 3000), 30));
    modem_reset(40.0, resume);
    plan_returns(resume, bursts.size() - 1);
    run_until_done(200);
    check_counters();
  endtask

  // Register map and events
  task automatic test_regs();
    logic [31:0] value;
    logic err;
    logic [31:0] start;
    int index;
    logic [11:0] bad_addr[$] = '{12'h118, 12'h11C, 12'h120, 12'h180, 12'h1FC};
    reg_check(12'h100, 32'd0);
    reg_check(12'h104, 32'd0);
    reg_check(12'h114, 32'd0);
    check_counters();

    // TX_CTRL holds bit 0 only
    reg_access(1'b1, 12'h114, 32'hFFFF_FFFF, value, err);
    if (err) begin
      fail("TX_CTRL write refused");
    end
    reg_check(12'h114, 32'd1);
    reg_access(1'b1, 12'h114, 32'hFFFF_FFFE, value, err);
    reg_check(12'h114, 32'd0);

    foreach (bad_addr[k]) begin
      reg_access(1'b0, bad_addr[k], 32'd0, value, err);
      if (!err || value != 0) begin
        fail($sformatf("unmapped %h answered %h err %0d", bad_addr[k], value, err));
      end
      reg_access(1'b1, bad_addr[k], 32'hFFFF_FFFF, value, err);
      if (!err) begin
        fail($sformatf("unmapped write %h without error", bad_addr[k]));
      end
    end
    for (int a = 0; a < 5; a++) begin
      if (a != 1) begin
        reg_access(1'b1, 12'h100 + 12'(4 * a), 32'hFFFF_FFFF, value, err);
        if (!err) begin
          fail($sformatf("write to read-only %h without error", 12'h100 + 12'(4 * a)));
        end
      end
    end
    reg_access(1'b1, 12'h104, 32'h3, value, err);
    if (err) begin
      fail("SCHED_EVENTS write refused");
    end

    // A waiting head, a late one and a rejected one
    start = time_at(cycle + 6000);
    void'(add_sent(start, 4));
    void'(add_burst(start + 32'(burst_slots(4)) - 1, 4, 0, 0, 1, 2, LATE));
    index = add_burst(start + 32'(burst_slots(4)) + 2000, 4, 22, 0, 1, 2, REJECTED);
    bursts[index].desc_after = int'(edge_of(start)) + burst_slots(4) + 1000;
    index = add_sent(start + 32'(burst_slots(4)) + 4000, 4);
    plan_returns(0, bursts.size() - 1);
    repeat (3000) @(posedge core_clk);
    reg_check(12'h100, 32'h4);
    while (!burst_active) begin
      @(posedge core_clk);
    end
    reg_access(1'b0, 12'h100, 32'd0, value, err);
    if (value[0] != 1'b1 || err) begin
      fail($sformatf("SCHED_STATUS %h during a burst", value));
    end
    while (burst_active) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    reg_check(12'h104, 32'h1);
    reg_access(1'b1, 12'h104, 32'h2, value, err);
    reg_check(12'h104, 32'h1);
    reg_access(1'b1, 12'h104, 32'h1, value, err);
    reg_check(12'h104, 32'h0);
    repeat (2500) @(posedge core_clk);
    reg_check(12'h104, 32'h2);
    reg_access(1'b1, 12'h104, 32'hFFFF_FFFD, value, err);
    reg_check(12'h104, 32'h2);
    reg_access(1'b1, 12'h104, 32'h2, value, err);
    reg_check(12'h104, 32'h0);
    run_until_done(200);
  endtask

  // Writes TX_CTRL with the request sampled at the edge that reads cycle as at_edge
  task automatic tx_ctrl_write_at(input longint at_edge, input logic [31:0] value);
    if (cycle >= at_edge) begin
      fail($sformatf("TX_CTRL write for edge %0d comes too late", at_edge));
    end
    while (cycle < at_edge) begin
      @(posedge core_clk);
      #(HOLD);
    end
    rb_req = 1'b1;
    rb_write = 1'b1;
    rb_addr = 12'h114;
    rb_wdata = value;
    @(posedge core_clk);
    #(HOLD);
    rb_req = 1'b0;
    forever begin
      @(negedge core_clk);
      if (rb_ack) begin
        break;
      end
    end
    if (rb_err) begin
      fail("TX_CTRL write refused");
    end
  endtask

  // Transmit inhibit
  // The release of edge k reads TX_CTRL as it stands after edge k + 1, so a write sampled at
  // k + 1 is seen and one sampled at k + 2 is not. Each pair of bursts below puts a write on
  // one side of that boundary.
  task automatic test_inhibit();
    logic [31:0] value;
    logic err;
    logic [31:0] start;
    logic [31:0] late_start;
    logic [31:0] clear_start;
    logic [31:0] set_start;
    logic [31:0] held_start;
    logic [31:0] last_start;
    int played;
    start = time_at(cycle + 3000);
    played = add_sent(start, 40);
    late_start = start + 32'(burst_slots(40));
    void'(add_burst(late_start, 10, 1, 1, 100, 5, LATE));
    clear_start = late_start + 3000;
    void'(add_burst(clear_start, 20, 2, 2, 100, 10, LATE));
    held_start = clear_start + 3000;
    void'(add_sent(held_start, 7));
    set_start = held_start + 32'(burst_slots(7));
    void'(add_sent(set_start, 5));
    start = set_start + 32'(burst_slots(5)) + 2000;
    void'(add_burst(start, 9, 3, 3, 100, 5, LATE));
    last_start = start + 2000;
    void'(add_sent(last_start, 3));
    plan_returns(0, bursts.size() - 1);

    fork
      run_until_done(200);
      begin
        // set while the first burst plays: it runs on, the one due at its drain end is late
        tx_ctrl_write_at(edge_of(late_start) - 200, 32'h1);
        reg_check(12'h114, 32'd1);
        // a clear one edge too late keeps the head inhibited
        tx_ctrl_write_at(edge_of(clear_start) + 2, 32'h0);
        tx_ctrl_write_at(edge_of(clear_start) + 100, 32'h1);
        // a clear at the last edge that the release reads lets it go
        tx_ctrl_write_at(edge_of(held_start) + 1, 32'hFFFF_FFFE);
        // a set one edge too late does not stop the release, and the burst plays out under it
        tx_ctrl_write_at(edge_of(set_start) + 2, 32'h1);
        tx_ctrl_write_at(edge_of(set_start) + 100, 32'h0);
        // a set at the last edge that the release reads makes it late
        tx_ctrl_write_at(edge_of(start) + 1, 32'h1);
        reg_check(12'h114, 32'd1);
        tx_ctrl_write_at(edge_of(last_start) - 500, 32'h0);
      end
    join
    if (bursts[played].first_edge < 0) begin
      fail("the burst playing at the set was not released");
    end
  endtask

  // Back-pressure on both modem links
  task automatic test_backpressure();
    logic [31:0] start;
    longint low_from;
    longint low_cycles;
    longint count;
    gap_percent = 20;
    start = time_at(cycle + 40000);
    for (int k = 0; k < 3; k++) begin
      void'(add_sent(start, 1024));
      start = start + 32'(burst_slots(1024)) + 32'($urandom_range(0, 50));
    end
    for (int k = 0; k < 5; k++) begin
      void'(add_sent(start, 1 + 50 * k));
      start = start + 32'(burst_slots(1 + 50 * k));
    end
    plan_returns(0, bursts.size() - 1);

    // The third stream burst waits for the first bank, the descriptors fill the FIFO
    repeat (20000) @(posedge core_clk);
    if (stream_next != 2) begin
      fail($sformatf("stream at burst %0d while both banks are full", stream_next));
    end
    if (desc_next != 6 || desc_ready) begin
      fail($sformatf("descriptor link took %0d with ready %0d", desc_next, desc_ready));
    end
    count = handshakes;
    low_cycles = 0;
    low_from = cycle;
    while (cycle < low_from + 10000) begin
      @(posedge mdm_clk);
      if (!sym_tready) begin
        low_cycles++;
      end
    end
    if (handshakes - count > 2 || low_cycles < 2400) begin
      fail($sformatf("stream kept moving: %0d beats, ready low %0d cycles", handshakes - count, low_cycles));
    end
    run_until_done(200);
    gap_percent = 0;
  endtask

  // Modem reset while a burst plays, with bursts and descriptors queued
  task automatic test_mdm_reset();
    logic [31:0] start;
    int a;
    int b;
    int c;
    int resume;
    longint reset_edge;
    start = time_at(cycle + 3000);
    a = add_sent(start, 1024);
    b = add_burst(start + 32'(burst_slots(1024)), 600, 1, 1, 1, 300, FLUSHED);
    c = add_burst(start + 32'(burst_slots(1024) + burst_slots(600)), 1024, 2, 2, 2, 512, FLUSHED);
    plan_returns(a, a);
    sent_expect = 1;
    while (slot_index < 300 || current != a) begin
      @(posedge core_clk);
    end
    if (stream_next != c) begin
      fail($sformatf("stream at burst %0d before the reset", stream_next));
    end
    reset_edge = cycle;
    zero_from = reset_edge;
    zero_window = reset_edge + 12;

    // Bursts after the reset, paired afresh
    start = start + 32'(burst_slots(1024) + burst_slots(600) + burst_slots(1024));
    resume = bursts.size();
    void'(add_sent(start, 5));
    void'(add_sent(start + 32'(burst_slots(5)), 300));
    void'(add_sent(start + 32'(burst_slots(5) + burst_slots(300)), 1024));
    modem_reset(40.0, resume);
    plan_returns(resume, bursts.size() - 1);
    while (current == a) begin
      @(posedge core_clk);
    end
    zero_from = -1;
    zero_window = -1;
    if (slot_index != 1024 + D) begin
      fail($sformatf("burst played %0d slots after the modem reset", slot_index));
    end
    run_until_done(200);
    check_counters();

    // Again with the ports open and nothing queued
    start = time_at(cycle + 3000);
    resume = bursts.size();
    modem_reset(40.0, resume);
    void'(add_sent(start, 77));
    plan_returns(resume, bursts.size() - 1);
    run_until_done(200);
  endtask

  // Core reset while a burst plays: links stay closed until the modem reset
  task automatic test_core_reset();
    logic [31:0] start;
    logic [31:0] value;
    logic err;
    int a;
    int index;
    int resume;
    longint ready_high;
    start = time_at(cycle + 3000);
    a = add_sent(start, 1024);
    index = add_burst(start + 32'(burst_slots(1024)), 600, 1, 1, 1, 300, FLUSHED);
    // this stream is on the link when the core reset comes
    bursts[index].stream_after = int'(edge_of(start)) + LAT_SCHED + 290 * S;
    void'(add_burst(start + 32'(burst_slots(1024) + burst_slots(600)), 1024, 2, 2, 2, 512, FLUSHED));
    void'(add_burst(start + 32'(burst_slots(1024) + burst_slots(600) + burst_slots(1024)), 10, 2, 2, 2, 5, FLUSHED));
    plan_returns(a, a);
    while (slot_index < 300 || current != a) begin
      @(posedge core_clk);
    end
    if (!sym_tready || stream_next != index) begin
      fail("the modem is not streaming at the core reset");
    end
    @(negedge mdm_clk);
    #(0.3);
    core_rst_n = 1'b0;
    #(80.0);
    core_rst_n = 1'b1;
    for (int m = 0; m < 8; m++) begin
      return_queue[m].delete();
    end
    sent_expect = 0;
    late_expect = 0;
    invalid_expect = 0;
    repeat (10) @(posedge core_clk);
    if (slot_burst || burst_active || slot_sym_i != 0 || slot_sym_q != 0) begin
      fail("slot outputs after the core reset");
    end

    // The modem keeps offering; nothing may pass
    ready_high = 0;
    for (int k = 0; k < 1000; k++) begin
      @(posedge mdm_clk);
      if (sym_tready || desc_ready) begin
        ready_high++;
      end
    end
    if (ready_high != 0) begin
      fail($sformatf("modem links open for %0d cycles after the core reset", ready_high));
    end
    reg_access(1'b0, 12'h100, 32'd0, value, err);
    if (value != 32'h2) begin
      fail($sformatf("SCHED_STATUS %h after the core reset", value));
    end
    check_counters();

    // The modem reset opens the links again
    start = time_at(cycle + 3000);
    resume = bursts.size();
    stream_bank_base = resume;
    void'(add_sent(start, 2));
    void'(add_sent(start + 32'(burst_slots(2)), 512));
    void'(add_sent(start + 32'(burst_slots(2) + burst_slots(512)), 1024));
    modem_reset(40.0, resume);
    plan_returns(resume, bursts.size() - 1);
    repeat (60) @(posedge core_clk);
    reg_check(12'h100, 32'h4);
    run_until_done(200);
  endtask

  // A modem reset at each phase of a last beat's handover, and a core reset at each phase of a
  // descriptor's transfer, each followed by an exact burst
  task automatic test_reset_sweep();
    logic [31:0] start;
    int index;
    int resume;
    for (int k = 0; k < 24; k++) begin
      start = time_at(cycle + 100000);
      index = add_burst(start, 300, 1, 1, 1, 150, FLUSHED);
      void'(add_burst(start + 32'(burst_slots(300)), 3, 1, 1, 1, 2, FLUSHED));
      if (k % 2 == 0) begin
        while (!(sym_tvalid && sym_tlast && stream_next == index)) begin
          @(posedge core_clk);
        end
        #(0.25 * (k / 2));
        resume = bursts.size();
        start = time_at(cycle + 3000);
        void'(add_sent(start, 1 + 37 * k));
        modem_reset(30.0, resume);
      end else begin
        while (!(desc_valid && desc_next == index + 1)) begin
          @(posedge core_clk);
        end
        #(0.25 * (k / 2));
        core_rst_n = 1'b0;
        #(80.0);
        core_rst_n = 1'b1;
        sent_expect = 0;
        late_expect = 0;
        invalid_expect = 0;
        repeat (100) @(posedge core_clk);
        resume = bursts.size();
        start = time_at(cycle + 3000);
        void'(add_sent(start, 1 + 37 * k));
        modem_reset(30.0, resume);
      end
      plan_returns(resume, resume);
      run_until_done(100);
      check_counters();
    end
  endtask

  // Saturating counters
  task automatic test_saturate();
    logic [31:0] start;
    int total;
    int index;
    total = 65540;
    start = time_at(cycle + 2000);
    for (int k = 0; k < total; k++) begin
      void'(add_burst(start - 32'd1000000, 2, 0, 0, 0, 1, LATE));
    end
    for (int k = 0; k < total; k++) begin
      void'(add_burst(start + 32'h4000_0000, 2, 0, 21, 0, 1, REJECTED));
    end
    plan_returns(0, bursts.size() - 1);
    run_until_done(2000);
    index = add_sent(time_at(cycle + 3000), 3);
    plan_returns(index, index);
    late_expect = 65535;
    invalid_expect = 65535;
    run_until_done(200);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    power_up();
    fork
      stream_driver();
      desc_driver();
    join_none
    case (test_name)
      "basic": test_basic();
      "offsets": test_offsets();
      "longshort": test_longshort();
      "late": test_late();
      "invalid": test_invalid();
      "invalid_held": test_invalid_held();
      "invalid_early": test_invalid_early();
      "invalid_set": test_invalid_set();
      "invalid_reset": test_invalid_reset();
      "inhibit": test_inhibit();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "mdm_reset": test_mdm_reset();
      "core_reset": test_core_reset();
      "reset_sweep": test_reset_sweep();
      "saturate": test_saturate();
      default: fail({"unknown test ", test_name});
    endcase
    if (sent_seen == 0) begin
      fail("no burst released");
    end
    check_counters();
    check_ownership();
    if (errors == 0) begin
      $display("%s LANES=%0d: %0d bursts, %0d released, %0d cycles", test_name, LANES, bursts.size(), sent_seen, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
