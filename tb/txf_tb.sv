`timescale 1ns/1ps

module txf_tb;
  import txf_tb_model::*;

  // Release-to-DAC latency in core_clk edges, from the edge that samples net_time equal to the
  // start time to the edge that first samples dac_burst high
  localparam int RELEASE_TO_DAC = 73;

  // Minimum reset lengths (ns)
  localparam real CORE_RESET_NS = 80.0;
  localparam real MDM_RESET_NS = 30.0;
  localparam real APB_RESET_NS = 80.0;

  // Simulated time limit of one run (ns)
  localparam real WATCHDOG_NS = 1000000.0;

  // Registers
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_SCHED_STATUS = 16'h100;
  localparam logic [15:0] REG_SCHED_EVENTS = 16'h104;
  localparam logic [15:0] REG_LATE_COUNT = 16'h108;
  localparam logic [15:0] REG_INVALID_COUNT = 16'h10C;
  localparam logic [15:0] REG_BURST_COUNT = 16'h110;
  localparam logic [15:0] REG_TX_CTRL = 16'h114;
  localparam logic [15:0] REG_COEF_DATA0 = 16'h200;
  localparam logic [15:0] REG_COEF_WRITE = 16'h210;
  localparam logic [15:0] REG_COEF_COMMIT = 16'h214;
  localparam logic [15:0] REG_COEF_STATUS = 16'h218;
  localparam logic [15:0] REG_COEF_VALID = 16'h21C;
  localparam logic [15:0] REG_ZONE_SEL = 16'h300;
  localparam logic [15:0] REG_ZONE_M0 = 16'h304;
  localparam logic [15:0] REG_ZONE_M1 = 16'h308;
  localparam logic [15:0] REG_ZONE_DC = 16'h30C;
  localparam logic [15:0] REG_ZONE_COMMIT = 16'h310;
  localparam logic [15:0] REG_ZONE_STATUS = 16'h314;
  localparam logic [15:0] REG_ZONE_RD_M0 = 16'h318;
  localparam logic [15:0] REG_ZONE_RD_M1 = 16'h31C;
  localparam logic [15:0] REG_ZONE_RD_DC = 16'h320;
  localparam logic [15:0] REG_LMS_CTRL = 16'h400;
  localparam logic [15:0] REG_CAP_DELAY = 16'h404;
  localparam logic [15:0] REG_LMS_CMD = 16'h408;
  localparam logic [15:0] REG_LMS_STATUS = 16'h40C;
  localparam logic [15:0] REG_LMS_EVENTS = 16'h410;
  localparam logic [15:0] REG_CAP_ADDR = 16'h414;
  localparam logic [15:0] REG_CAP_DATA = 16'h418;

  localparam logic [63:0] CASE_TAG = 64'h5458_4346_0000_0001;
  localparam int CASE_VALUES = 1 << 17;

  // Ports
  logic core_clk;
  logic mdm_clk;
  logic apb_clk;
  logic core_rst_n;
  logic mdm_rst_n;
  logic apb_rst_n;
  logic [63:0] sym_tdata;
  logic sym_tvalid;
  logic sym_tlast;
  logic sym_tready;
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [31:0] net_time;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic dac_burst;
  logic [13:0] lb_i;
  logic [13:0] lb_q;
  logic lb_valid;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  txf dut (
    .core_clk(core_clk),
    .mdm_clk(mdm_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .mdm_rst_n(mdm_rst_n),
    .apb_rst_n(apb_rst_n),
    .sym_tdata(sym_tdata),
    .sym_tvalid(sym_tvalid),
    .sym_tlast(sym_tlast),
    .sym_tready(sym_tready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .net_time(net_time),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_burst(dac_burst),
    .lb_i(lb_i),
    .lb_q(lb_q),
    .lb_valid(lb_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string cases_dir;
  int seed;
  real core_period;
  real mdm_period;
  real apb_period;
  int errors;
  int lanes;
  int slot;
  int latency_seen;
  int protocol_errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == 60)
      $display("[%0.3f ns] further errors are counted only", $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string response(bit completed, bit slverr);
    if (!completed)
      return "without a response";
    if (slverr)
      return "with PSLVERR";
    return "OKAY";
  endfunction

  function automatic string prefix(string what);
    if (what == "")
      return "";
    return {what, ": "};
  endfunction

  // Stimulus random numbers, reproducible from +seed
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Clocks
  real core_toggle_last;
  real mdm_toggle_last;
  real apb_toggle_last;

  task automatic run_clock(ref logic clk, input real period, input real phase, ref real last);
    clk = 0;
    #(phase);
    forever begin
      clk = ~clk;
      last = $realtime;
      #(period / 2.0);
    end
  endtask

  // Network time and the core cycle count: at edge e both are sampled with core_cycle == e
  longint core_cycle;
  logic [31:0] time_base;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    net_time <= net_time + 1;
  end

  function automatic logic [31:0] start_time(longint edge_index);
    return time_base + edge_index[31:0];
  endfunction

  // Rising edge times in ps, so that an APB setup edge can be placed against core_clk edges.
  // The core_clk reference is taken when a plan is made.
  longint core_first_ps;
  longint core_rise_ps;
  longint core_rise_index;
  longint apb_first_ps;
  longint apb_rise_ps;
  longint apb_rises;

  // The time is taken into a real first: the simulator gives $realtime inside an integer cast in whole ns
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    @(posedge core_clk);
    core_first_ps = now_ps();
  end

  always @(posedge apb_clk) begin
    if (apb_rises == 0)
      apb_first_ps = now_ps();
    apb_rise_ps = now_ps();
    apb_rises++;
  end

  // The first core_clk edge after each APB setup edge, counted as edge 1 of that transfer
  longint setup_ps;
  bit setup_waiting;
  longint setup_first_edge;

  always @(posedge apb_clk)
    if (apb_psel && !apb_penable) begin
      setup_ps = now_ps();
      setup_waiting = 1;
    end

  always @(posedge core_clk)
    if (setup_waiting && now_ps() > setup_ps) begin
      setup_first_edge = core_cycle;
      setup_waiting = 0;
    end


  // ------------------------------------------------------------------------------------------
  // APB master

  int apb_next_ticket;
  bit zone_lock;
  int apb_serving;
  real apb_completion_time;
  real apb_setup_time;
  int apb_accesses;

  // ------------------------------------------------------------------------------------------
  // Modem side: descriptor and symbol stream drivers

  logic [63:0] desc_queue[$];
  longint desc_not_before[$];
  logic [63:0] beat_queue[$];
  bit beat_last_queue[$];
  longint beat_not_before[$];
  bit modem_hold;
  int stream_gap_percent;
  int desc_accepted;
  int beats_accepted;
  real desc_accept_time;
  real beat_accept_time;
  bit last_beat_accepted;

  always @(posedge mdm_clk) begin
    if (!modem_hold) begin
      if (desc_valid && desc_ready) begin
        desc_accepted++;
        desc_accept_time = $realtime;
        if (desc_queue.size() > 0) begin
          void'(desc_queue.pop_front());
          void'(desc_not_before.pop_front());
        end
      end
      if (desc_queue.size() > 0 && core_cycle >= desc_not_before[0]) begin
        desc_valid <= 1;
        desc_data <= desc_queue[0];
      end else begin
        desc_valid <= 0;
        desc_data <= {random32(), random32()};
      end

      if (sym_tvalid && sym_tready) begin
        beats_accepted++;
        beat_accept_time = $realtime;
        last_beat_accepted = sym_tlast;
        if (beat_queue.size() > 0) begin
          void'(beat_queue.pop_front());
          void'(beat_last_queue.pop_front());
          void'(beat_not_before.pop_front());
        end
      end
      if (beat_queue.size() > 0 && core_cycle >= beat_not_before[0] &&
          ((sym_tvalid && !sym_tready) || random_range(0, 99) >= stream_gap_percent)) begin
        sym_tvalid <= 1;
        sym_tdata <= beat_queue[0];
        sym_tlast <= beat_last_queue[0];
      end else begin
        sym_tvalid <= 0;
        sym_tdata <= {random32(), random32()};
        sym_tlast <= 1'(random32());
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // Expected bursts and the DAC checker

  class Expect;
    string name;
    longint release_edge;
    int samples;
    int length;
    int gain;
    int table_id;
    int entry[6];
    int sym_i[];
    int sym_q[];
    int exp_i[];
    int exp_q[];
    int alt_i[];
    int alt_q[];
    bit has_alt;
    bit from_model;
    bit cut_allowed;
    bit truncatable;
    bit unexpected;
    longint start_edge;
    int window;
    bit finished;
    int mismatches;
    int got_i[];
    int got_q[];

    function new();
      start_edge = -1;
      window = 0;
      finished = 0;
      mismatches = 0;
      has_alt = 0;
      cut_allowed = 0;
      truncatable = 0;
      unexpected = 0;
      from_model = 0;
    endfunction
  endclass

  Expect expect_queue[$];
  Expect finished_bursts[$];
  Expect current;
  int sample_index;
  bit check_enable;
  int lms_variant;

  // Loopback model
  int lb_path_delay;
  int lb_matrix[4];
  int lb_offset[2];
  bit lb_parity;
  int dac_history_i[4096];
  int dac_history_q[4096];

  always @(posedge core_clk) begin
    longint next_edge;
    longint source;
    int hist_i;
    int hist_q;
    dac_history_i[core_cycle % 4096] = sext(dac_i, 14);
    dac_history_q[core_cycle % 4096] = sext(dac_q, 14);
    next_edge = core_cycle + 1;
    source = next_edge - lb_path_delay;
    hist_i = 0;
    hist_q = 0;
    if (source >= 0 && source <= core_cycle && core_cycle - source < 4000) begin
      hist_i = dac_history_i[source % 4096];
      hist_q = dac_history_q[source % 4096];
    end
    lb_valid <= next_edge[0] == lb_parity;
    lb_i <= 14'(distort(hist_i, hist_q, lb_matrix[0], lb_matrix[1], lb_offset[0]));
    lb_q <= 14'(distort(hist_i, hist_q, lb_matrix[2], lb_matrix[3], lb_offset[1]));
    if (check_enable)
      check_dac();
  end

  function automatic void start_burst();
    longint latency;
    int swap_i[];
    int swap_q[];
    if (expect_queue.size() == 0) begin
      fail($sformatf("dac_burst rose at edge %0d with no burst expected", core_cycle));
      current = new();
      current.name = "unexpected";
      current.samples = 1 << 30;
      current.unexpected = 1;
    end else begin
      current = expect_queue.pop_front();
    end
    current.start_edge = core_cycle;
    sample_index = 0;
    if (current.unexpected)
      return;

    latency = core_cycle - current.release_edge;
    if (latency_seen < 0) begin
      latency_seen = int'(latency);
      note($sformatf("release-to-DAC latency seen: %0d core_clk edges (RELEASE_TO_DAC is %0d)", latency,
                     RELEASE_TO_DAC));
    end
    if (latency != RELEASE_TO_DAC)
      fail($sformatf("burst %s: dac_burst rose %0d edges after the release at edge %0d, expected %0d",
                     current.name, latency, current.release_edge, RELEASE_TO_DAC));
    if (current.has_alt && lms_variant == 1) begin
      swap_i = current.exp_i;
      swap_q = current.exp_q;
      current.exp_i = current.alt_i;
      current.exp_q = current.alt_q;
      current.alt_i = swap_i;
      current.alt_q = swap_q;
    end
    current.got_i = new[current.samples];
    current.got_q = new[current.samples];
  endfunction

  function automatic void end_burst();
    current.window = sample_index;
    current.finished = 1;
    if (current.truncatable)
      check_truncated(current);
    if (current.mismatches > 0) begin
      fail($sformatf("burst %s: %0d of %0d samples differ", current.name, current.mismatches, current.samples));
      diagnose(current);
    end
    if (!current.unexpected)
      finished_bursts.push_back(current);
    current = null;
  endfunction

  function automatic void check_dac();
    int got_i;
    int got_q;
    if (current == null) begin
      if (dac_burst)
        start_burst();
      else if (dac_i != 0 || dac_q != 0)
        fail($sformatf("DAC 0x%04x/0x%04x outside bursts at edge %0d", dac_i, dac_q, core_cycle));
    end
    if (current == null)
      return;

    if (!dac_burst) begin
      if (current.unexpected) begin
        current = null;
      end else if (current.cut_allowed) begin
        note($sformatf("burst %s ended by the core reset at sample %0d", current.name, sample_index));
        current.finished = 1;
        current.window = sample_index;
        current.truncatable = 0;
        current = null;
      end else begin
        fail($sformatf("burst %s: dac_burst fell at sample %0d of %0d", current.name, sample_index, current.samples));
        end_burst();
      end
      if (dac_i != 0 || dac_q != 0)
        fail($sformatf("DAC 0x%04x/0x%04x outside bursts at edge %0d", dac_i, dac_q, core_cycle));
      return;
    end

    if (!current.unexpected) begin
      got_i = sext(dac_i, 14);
      got_q = sext(dac_q, 14);
      current.got_i[sample_index] = got_i;
      current.got_q[sample_index] = got_q;
      if (current.truncatable) begin
      end else if (got_i != current.exp_i[sample_index] || got_q != current.exp_q[sample_index]) begin
        current.mismatches++;
        if (current.mismatches <= 3)
          fail($sformatf("burst %s sample %0d at edge %0d: got %0d/%0d, expected %0d/%0d", current.name,
                         sample_index, core_cycle, got_i, got_q, current.exp_i[sample_index],
                         current.exp_q[sample_index]));
      end
    end
    sample_index++;
    if (sample_index == current.samples)
      end_burst();
  endfunction

  // Names the coefficient table whose output the wrong samples are, if any
  function automatic void diagnose(Expect e);
    int out_i[];
    int out_q[];
    bit matched;
    if (e.sym_i.size() != e.length || e.unexpected)
      return;
    foreach (tables[id]) begin
      model_output(e.sym_i, e.sym_q, e.length, id, e.gain, e.entry, out_i, out_q);
      matched = 1;
      for (int m = 0; m < e.window && matched; m++)
        if (e.got_i[m] != out_i[m] || e.got_q[m] != out_q[m])
          matched = 0;
      if (matched)
        note($sformatf("burst %s: the samples are those of table %s", e.name, tables[id].name));
    end
  endfunction

  // A burst that was playing at a modem reset must equal its model output with the symbols
  // from some index on replaced by zeros
  function automatic void check_truncated(Expect e);
    int first_diff;
    int centre;
    int out_i[];
    int out_q[];
    int sym_i[];
    int sym_q[];
    bit matched;
    first_diff = -1;
    for (int m = 0; m < e.samples && first_diff < 0; m++)
      if (e.got_i[m] != e.exp_i[m] || e.got_q[m] != e.exp_q[m])
        first_diff = m;
    if (first_diff < 0) begin
      note($sformatf("burst %s: played whole through the modem reset", e.name));
      return;
    end
    centre = (first_diff + 15) / slot;
    matched = 0;
    for (int cut = centre - 3; cut <= centre + 2 && !matched; cut++) begin
      if (cut < 0 || cut >= e.length)
        continue;
      sym_i = e.sym_i;
      sym_q = e.sym_q;
      for (int j = cut; j < e.length; j++) begin
        sym_i[j] = 0;
        sym_q[j] = 0;
      end
      model_output(sym_i, sym_q, e.length, e.table_id, e.gain, e.entry, out_i, out_q);
      matched = 1;
      for (int m = 0; m < e.samples && matched; m++)
        if (e.got_i[m] != out_i[m] || e.got_q[m] != out_q[m])
          matched = 0;
      if (matched)
        note($sformatf("burst %s: symbols from %0d on went out as zeros after the modem reset", e.name, cut));
    end
    if (!matched)
      fail($sformatf("burst %s: output after the modem reset matches no cut of its symbols (first difference at sample %0d)",
                     e.name, first_diff));
  endfunction

  // ------------------------------------------------------------------------------------------
  // Coefficient tables, coefficient store and zone tracking

  class CoefTable;
    string name;
    logic [31:0] regs[SET_VALUES];
    int h_i[];
    int h_q[];
  endclass

  CoefTable tables[int];
  int next_table;
  int set_slot[20];
  bit set_valid[20];
  int slot_table[21];
  int spare_slot;
  int zone_entry[20][6];
  int zone_file[20][6];
  logic [31:0] coef_file[20 * SET_VALUES];
  logic [31:0] zone_file_regs[60];
  logic [31:0] holding[4];

  function automatic void model_output(input int sym_i[], input int sym_q[], input int length, input int id,
                                       input int gain, input int entry[6], output int out_i[], output int out_q[]);
    burst_output(lanes, sym_i, sym_q, length, tables[id].h_i, tables[id].h_q, gain, entry, out_i, out_q);
  endfunction

  // ------------------------------------------------------------------------------------------
  // Case files

  class Burst;
    string name;
    bit synthetic;
    logic [63:0] desc;
    int offset;
    int length;
    int set;
    int zone;
    int gain;
    int outcome;
    int beat_count;
    int samples;
    int variants;
    int action;
    int flags;
    logic [31:0] zone_regs[3];
    logic [63:0] action_values[];
    logic [63:0] beats[];
    int sym_i[];
    int sym_q[];
    int exp_i[];
    int exp_q[];
    int alt_i[];
    int alt_q[];
  endclass

  logic [63:0] case_values[CASE_VALUES];
  string case_name;
  Burst case_bursts[$];
  logic [63:0] case_header[16];
  logic [63:0] case_lms[32];
  bit case_has_lms;
  logic [31:0] case_pairs[2][2][PAIRS];
  int vector_lms[24];

  // ------------------------------------------------------------------------------------------
  // Scenario player

  int counter_late;
  int counter_invalid;
  int counter_bursts;
  bit probe_pending;
  longint case_t0;
  int case_lms_variant_target;
  bit case_done;

  int lms_capture_c0;

  // Pairs of the last capture that completed, as CAP_DATA returns them
  logic [31:0] kept_pairs[2][PAIRS];
  bit kept_valid;

  // ------------------------------------------------------------------------------------------
  // Resets

  Burst basic[$];

  // ------------------------------------------------------------------------------------------
  // Procedures, kept in a class so that the simulator compiles each one once

  class Bench;

    task automatic wait_core(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_until_cycle(longint target);
      while (core_cycle < target)
        @(posedge core_clk);
    endtask

    // A time off every clock edge, so that a reset never changes together with an edge
    task automatic step_off_edges();
      while ($realtime - core_toggle_last < 0.002 || $realtime - mdm_toggle_last < 0.002 ||
             $realtime - apb_toggle_last < 0.002)
        #0.003;
    endtask

    task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                                output bit completed);
      int waited;
      int ticket;
      rdata = 0;
      slverr = 0;
      completed = 0;

      // callers take turns in the order they came
      ticket = apb_next_ticket;
      apb_next_ticket++;
      wait (apb_serving == ticket);
      while (!apb_rst_n)
        @(posedge apb_clk);
      if ($realtime != apb_completion_time)
        @(posedge apb_clk);

      // setup phase
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write;
      apb_paddr <= addr;
      apb_pwdata <= write ? wdata : 32'(random32());
      apb_pstrb <= write ? strb : 4'h0;
      apb_pprot <= 3'(random32());
      apb_setup_time = $realtime;
      apb_accesses++;
      @(posedge apb_clk);

      // access phase, abandoned when apb_rst_n resets the master too
      if (apb_rst_n) begin
        apb_penable <= 1;
        waited = 0;
        forever begin
          @(posedge apb_clk);
          if (!apb_rst_n)
            break;
          if (apb_pready) begin
            completed = 1;
            rdata = apb_prdata;
            slverr = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 1000) begin
            fail($sformatf("APB %s of %s: no pready in 1000 cycles", write ? "write" : "read", reg_name(addr)));
            break;
          end
        end
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_completion_time = $realtime;
      apb_serving++;
    endtask

    function automatic string reg_name(logic [15:0] addr);
      case (addr)
        REG_ID: return "ID";
        REG_SCHED_STATUS: return "SCHED_STATUS";
        REG_SCHED_EVENTS: return "SCHED_EVENTS";
        REG_LATE_COUNT: return "LATE_COUNT";
        REG_INVALID_COUNT: return "INVALID_COUNT";
        REG_BURST_COUNT: return "BURST_COUNT";
        REG_TX_CTRL: return "TX_CTRL";
        16'h200, 16'h204, 16'h208, 16'h20C: return $sformatf("COEF_DATA%0d", (addr - 16'h200) / 4);
        REG_COEF_WRITE: return "COEF_WRITE";
        REG_COEF_COMMIT: return "COEF_COMMIT";
        REG_COEF_STATUS: return "COEF_STATUS";
        REG_COEF_VALID: return "COEF_VALID";
        REG_ZONE_SEL: return "ZONE_SEL";
        REG_ZONE_M0: return "ZONE_M0";
        REG_ZONE_M1: return "ZONE_M1";
        REG_ZONE_DC: return "ZONE_DC";
        REG_ZONE_COMMIT: return "ZONE_COMMIT";
        REG_ZONE_STATUS: return "ZONE_STATUS";
        REG_ZONE_RD_M0: return "ZONE_RD_M0";
        REG_ZONE_RD_M1: return "ZONE_RD_M1";
        REG_ZONE_RD_DC: return "ZONE_RD_DC";
        REG_LMS_CTRL: return "LMS_CTRL";
        REG_CAP_DELAY: return "CAP_DELAY";
        REG_LMS_CMD: return "LMS_CMD";
        REG_LMS_STATUS: return "LMS_STATUS";
        REG_LMS_EVENTS: return "LMS_EVENTS";
        REG_CAP_ADDR: return "CAP_ADDR";
        REG_CAP_DATA: return "CAP_DATA";
        default: return $sformatf("0x%04x", addr);
      endcase
    endfunction

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      apb_transfer(1, addr, value, 4'hF, rdata, slverr, completed);
      if (!completed || slverr)
        fail($sformatf("write %s = 0x%08x ended %s, expected OKAY", reg_name(addr), value,
                       response(completed, slverr)));
    endtask

    task automatic reg_write_error(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb = 4'hF);
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      apb_transfer(1, addr, value, strb, rdata, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("write %s = 0x%08x strobes %b ended %s, expected PSLVERR", reg_name(addr), value, strb,
                       response(completed, slverr)));
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
      bit slverr;
      bit completed;
      apb_transfer(0, addr, 0, 4'h0, value, slverr, completed);
      if (!completed || slverr)
        fail($sformatf("read %s ended %s, expected OKAY", reg_name(addr),
                       response(completed, slverr)));
    endtask

    task automatic reg_read_error(input logic [15:0] addr);
      logic [31:0] value;
      bit slverr;
      bit completed;
      apb_transfer(0, addr, 0, 4'h0, value, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("read %s ended %s, expected PSLVERR", reg_name(addr), response(completed, slverr)));
    endtask

    task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                              input string what = "");
      logic [31:0] value;
      reg_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s%s read 0x%08x, expected 0x%08x (mask 0x%08x)", prefix(what),
                       reg_name(addr), value, expected, mask));
    endtask

    // Reads until (value & mask) == expected; gives up after count reads
    task automatic reg_poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input int count, output bit matched, output logic [31:0] value);
      matched = 0;
      for (int i = 0; i < count && !matched; i++) begin
        reg_read(addr, value);
        matched = (value & mask) == expected;
      end
    endtask

    task automatic reg_wait(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input int count, input string what);
      bit matched;
      logic [31:0] value;
      reg_poll(addr, mask, expected, count, matched, value);
      if (!matched)
        fail($sformatf("%s: %s stayed 0x%08x, waiting for 0x%08x under mask 0x%08x", what, reg_name(addr), value,
                       expected, mask));
    endtask

    function automatic longint core_period_ps();
      return (core_rise_ps - core_first_ps) / core_rise_index;
    endfunction

    function automatic longint apb_period_ps();
      return (apb_rise_ps - apb_first_ps) / (apb_rises - 1);
    endfunction

    // Both clocks must keep a whole number of ps per period for edges to be placed ahead
    function automatic bit periods_exact();
      return (core_rise_ps - core_first_ps) % core_rise_index == 0 &&
             (apb_rise_ps - apb_first_ps) % (apb_rises - 1) == 0;
    endfunction

    // First core_clk edge after time t (ps), or -1 when a core_clk edge falls on t
    function automatic longint core_edge_after(longint t);
      longint offset;
      offset = t - core_rise_ps;
      if (offset % core_period_ps() == 0)
        return -1;
      return core_rise_index + offset / core_period_ps() + 1;
    endfunction

    // The first apb_clk edge whose next core_clk edge is at or after edge_index, and whose edge
    // count later gives a clear core_clk edge too
    function automatic longint plan_setup(longint edge_index, int later, output longint first_edge);
      longint t;
      t = apb_rise_ps;
      forever begin
        t += apb_period_ps();
        first_edge = core_edge_after(t);
        if (first_edge >= edge_index && core_edge_after(t + later * apb_period_ps()) >= 0)
          return t;
      end
    endfunction

    // A write whose setup edge falls at setup_at (ps), with edge 1 of the transfer at first_edge
    task automatic write_placed(logic [15:0] addr, logic [31:0] value, longint setup_at, longint first_edge,
                                string what);
      longint launch;
      launch = setup_at - 2 * apb_period_ps();
      if (now_ps() > launch)
        fail($sformatf("%s: launch of the %s write at %0d ps already passed", what, reg_name(addr), launch));
      while (now_ps() < launch)
        @(posedge apb_clk);
      if (apb_serving != apb_next_ticket)
        fail($sformatf("%s: the APB is busy at the launch of the %s write", what, reg_name(addr)));
      reg_write(addr, value);
      if (setup_first_edge != first_edge)
        fail($sformatf("%s: %s write has edge 1 at core_clk edge %0d, planned %0d", what, reg_name(addr),
                       setup_first_edge, first_edge));
    endtask

    // Nothing may reach the DAC for a burst that was dropped
    task automatic expect_silent(longint from_edge, longint to_edge, string what);
      int loud;
      longint first_loud;
      loud = 0;
      first_loud = -1;
      wait_until_cycle(from_edge);
      while (core_cycle < to_edge) begin
        if (dac_burst || dac_i != 0 || dac_q != 0) begin
          if (loud == 0)
            first_loud = core_cycle;
          loud++;
        end
        @(posedge core_clk);
      end
      if (loud > 0)
        fail($sformatf("%s: the DAC was not idle at %0d edges of %0d to %0d, first at %0d", what, loud, from_edge,
                       to_edge, first_loud));
    endtask

    function automatic void modem_flush();
      desc_queue.delete();
      desc_not_before.delete();
      beat_queue.delete();
      beat_last_queue.delete();
      beat_not_before.delete();
    endfunction

    function automatic bit modem_idle();
      return desc_queue.size() == 0 && beat_queue.size() == 0 && !desc_valid && !sym_tvalid;
    endfunction

    // Waits until every expected burst has played and the DAC is idle
    task automatic wait_bursts_done(input longint deadline, input string what);
      while ((expect_queue.size() > 0 || current != null) && core_cycle < deadline)
        @(posedge core_clk);
      if (expect_queue.size() > 0 || current != null) begin
        fail($sformatf("%s: %0d bursts never reached the DAC by edge %0d%s", what,
                       expect_queue.size() + (current != null), deadline,
                       expect_queue.size() > 0 ? {", first ", expect_queue[0].name} : ""));
        expect_queue.delete();
        current = null;
      end
    endtask

    function automatic int add_table(string name, logic [31:0] regs[SET_VALUES]);
      CoefTable t;
      int index;
      t = new();
      t.name = name;
      t.regs = regs;
      t.h_i = new[SET_VALUES];
      t.h_q = new[SET_VALUES];
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 12; word++)
          for (int position = 0; position < 4; position++) begin
            index = coef_index(lanes, macro, word, position);
            t.h_i[index] = sext(regs[(macro * 12 + word) * 4 + position][15:0], 16);
            t.h_q[index] = sext(regs[(macro * 12 + word) * 4 + position][31:16], 16);
          end
      tables[next_table] = t;
      next_table++;
      return next_table - 1;
    endfunction

    function automatic int find_table(logic [31:0] regs[SET_VALUES]);
      foreach (tables[id])
        if (tables[id].regs == regs)
          return id;
      return -1;
    endfunction

    function automatic void store_reset();
      for (int s = 0; s < 20; s++) begin
        set_slot[s] = s;
        set_valid[s] = 0;
      end
      spare_slot = 20;
      for (int z = 0; z < 20; z++)
        zone_entry[z] = '{16384, 0, 0, 16384, 0, 0};
    endfunction

    function automatic logic [19:0] valid_mask();
      logic [19:0] mask;
      for (int s = 0; s < 20; s++)
        mask[s] = set_valid[s];
      return mask;
    endfunction

    function automatic int set_table(int s);
      return slot_table[set_slot[s]];
    endfunction

    function automatic void apply_commit(int s);
      int previous;
      previous = set_slot[s];
      set_slot[s] = spare_slot;
      spare_slot = previous;
      set_valid[s] = 1;
    endfunction

    task automatic write_coef_word(int macro, int word, logic [31:0] values[4]);
      for (int position = 0; position < 4; position++) begin
        reg_write(REG_COEF_DATA0 + 16'(4 * position), values[position]);
        holding[position] = values[position];
      end
      reg_write(REG_COEF_WRITE, 32'(macro * 16 + word));
    endtask

    // Fills the spare slot with a table; nothing shows until the commit
    task automatic write_spare(int id);
      logic [31:0] values[4];
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 12; word++) begin
          for (int position = 0; position < 4; position++)
            values[position] = tables[id].regs[(macro * 12 + word) * 4 + position];
          write_coef_word(macro, word, values);
        end
      slot_table[spare_slot] = id;
    endtask

    task automatic commit_set(int s, bit wait_applied);
      reg_write(REG_COEF_COMMIT, 32'(s));
      if (wait_applied) begin
        reg_wait(REG_COEF_STATUS, 32'h1, 32'h0, 40, $sformatf("commit of set %0d", s));
        apply_commit(s);
        reg_expect(REG_COEF_STATUS, 32'(spare_slot) << 4, 32'h1F0, "spare slot after a commit");
      end
    endtask

    task automatic load_set(int s, int id);
      if (set_valid[s] && set_table(s) == id)
        return;
      write_spare(id);
      commit_set(s, 1);
    endtask

    // After a core reset the spare slot still holds what was last written to it, so a commit
    // alone restores the set that it holds
    task automatic restore_set(int s, int id);
      if (set_valid[s] && set_table(s) == id)
        return;
      if (slot_table[spare_slot] == id)
        commit_set(s, 1);
      else
        load_set(s, id);
    endtask

    function automatic logic [31:0] pack16(int low, int high);
      return {16'(high), 16'(low)};
    endfunction

    // ZONE_SEL is shared by staging and readback, so a sequence of zone accesses holds a lock
    task automatic zone_take();
      while (zone_lock)
        @(posedge apb_clk);
      zone_lock = 1;
    endtask

    function automatic void zone_give();
      zone_lock = 0;
    endfunction

    task automatic zone_write(int z, int entry[6], bit wait_applied);
      zone_take();
      reg_wait(REG_ZONE_STATUS, 32'h1, 32'h0, 200, "APB zone copy before a new entry");
      reg_write(REG_ZONE_SEL, 32'(z));
      reg_write(REG_ZONE_M0, pack16(entry[0], entry[1]));
      reg_write(REG_ZONE_M1, pack16(entry[2], entry[3]));
      reg_write(REG_ZONE_DC, pack16(entry[4], entry[5]));
      reg_write(REG_ZONE_COMMIT, 32'(random32()));
      if (wait_applied) begin
        reg_wait(REG_ZONE_STATUS, 32'h1, 32'h0, 200, $sformatf("APB copy to zone %0d", z));
        zone_entry[z] = entry;
      end
      zone_give();
    endtask

    task automatic zone_expect(int z, int entry[6], string what);
      zone_take();
      reg_write(REG_ZONE_SEL, 32'(z));
      reg_expect(REG_ZONE_RD_M0, pack16(entry[0], entry[1]), '1, what);
      reg_expect(REG_ZONE_RD_M1, pack16(entry[2], entry[3]), '1, what);
      reg_expect(REG_ZONE_RD_DC, pack16(entry[4], entry[5]), '1, what);
      zone_give();
    endtask

    task automatic zones_load(bit from_file);
      int entry[6];
      for (int z = 0; z < 20; z++) begin
        entry = from_file ? zone_file[z] : '{16384, 0, 0, 16384, 0, 0};
        if (zone_entry[z] != entry)
          zone_write(z, entry, 1);
      end
    endtask

    function automatic void entry_from_regs(logic [31:0] m0, logic [31:0] m1, logic [31:0] dc, output int entry[6]);
      entry[0] = sext(m0[15:0], 16);
      entry[1] = sext(m0[31:16], 16);
      entry[2] = sext(m1[15:0], 16);
      entry[3] = sext(m1[31:16], 16);
      entry[4] = sext(dc[15:0], 16);
      entry[5] = sext(dc[31:16], 16);
    endfunction

    function automatic logic [63:0] make_desc(logic [31:0] start, int length, int set, int zone, int gain);
      return {11'(gain), 5'(zone), 5'(set), 11'(length), start};
    endfunction

    task automatic load_common();
      string path;
      logic [31:0] regs[SET_VALUES];
      int id;
      path = {cases_dir, "/common/coef_sets.hex"};
      $readmemh(path, coef_file);
      for (int s = 0; s < 20; s++) begin
        for (int i = 0; i < SET_VALUES; i++)
          regs[i] = coef_file[s * SET_VALUES + i];
        id = add_table($sformatf("set%0d", s), regs);
      end
      path = {cases_dir, "/common/zones.hex"};
      $readmemh(path, zone_file_regs);
      for (int z = 0; z < 20; z++)
        entry_from_regs(zone_file_regs[3 * z], zone_file_regs[3 * z + 1], zone_file_regs[3 * z + 2], zone_file[z]);
    endtask

    task automatic load_case(string name);
      string path;
      int index;
      int count;
      int lms_index;
      Burst b;
      case_name = name;
      case_bursts.delete();
      path = {cases_dir, "/scenarios/", name, ".hex"};
      for (int i = 0; i < 16; i++)
        case_values[i] = 'x;
      $readmemh(path, case_values);
      for (int i = 0; i < 16; i++)
        case_header[i] = case_values[i];
      if (case_header[0] !== CASE_TAG)
        $fatal(1, "BENCH FAIL: %s has no case tag", path);
      if (case_header[4] != 64'(lanes))
        fail($sformatf("%s was generated for %0d lanes, the block has %0d", name, case_header[4], lanes));
      if (case_header[7] > CASE_VALUES)
        $fatal(1, "BENCH FAIL: %s holds more values than the testbench reads", path);

      index = 16;
      count = int'(case_header[1]);
      for (int k = 0; k < count; k++) begin
        b = new();
        b.name = $sformatf("%s[%0d]", name, k);
        b.desc = case_values[index];
        b.offset = int'(b.desc[31:0]);
        b.length = int'(b.desc[42:32]);
        b.set = int'(b.desc[47:43]);
        b.zone = int'(b.desc[52:48]);
        b.gain = int'(b.desc[63:53]);
        b.outcome = int'(case_values[index + 1]);
        b.beat_count = int'(case_values[index + 2]);
        b.samples = int'(case_values[index + 3]);
        b.variants = int'(case_values[index + 4]);
        b.action = int'(case_values[index + 5]);
        b.action_values = new[int'(case_values[index + 6])];
        b.flags = int'(case_values[index + 7]);
        for (int i = 0; i < 3; i++)
          b.zone_regs[i] = case_values[index + 9 + i][31:0];
        index += 16;
        foreach (b.action_values[i])
          b.action_values[i] = case_values[index + i];
        index += b.action_values.size();
        b.beats = new[b.beat_count];
        foreach (b.beats[i])
          b.beats[i] = case_values[index + i];
        index += b.beat_count;
        b.sym_i = new[b.length];
        b.sym_q = new[b.length];
        for (int j = 0; j < b.length && j < 2 * b.beat_count; j++) begin
          b.sym_i[j] = sext(b.beats[j / 2][32 * (j % 2) +: 12], 12);
          b.sym_q[j] = sext(b.beats[j / 2][32 * (j % 2) + 16 +: 12], 12);
        end
        b.exp_i = new[b.samples];
        b.exp_q = new[b.samples];
        for (int m = 0; m < b.samples; m++) begin
          b.exp_i[m] = sext(case_values[index + m][13:0], 14);
          b.exp_q[m] = sext(case_values[index + m][27:14], 14);
        end
        if (b.variants > 1) begin
          b.alt_i = new[b.samples];
          b.alt_q = new[b.samples];
          for (int m = 0; m < b.samples; m++) begin
            b.alt_i[m] = sext(case_values[index + b.samples + m][13:0], 14);
            b.alt_q[m] = sext(case_values[index + b.samples + m][27:14], 14);
          end
        end
        index += b.samples * b.variants;
        case_bursts.push_back(b);
      end

      lms_index = int'(case_header[6]);
      case_has_lms = lms_index != 0;
      if (case_has_lms) begin
        if (lms_index != index)
          fail($sformatf("%s: LMS section at value %0d, the bursts end at %0d", name, lms_index, index));
        for (int i = 0; i < 32; i++)
          case_lms[i] = case_values[lms_index + i];
        index = lms_index + 32;
        for (int v = 0; v < 2 && case_lms[17] != 0; v++)
          for (int kind = 0; kind < 2; kind++) begin
            for (int k = 0; k < PAIRS; k++)
              case_pairs[v][kind][k] = case_values[index + k][31:0];
            index += PAIRS;
          end
      end
      if (index != int'(case_header[7]))
        fail($sformatf("%s: parsed %0d values, the header says %0d", name, index, case_header[7]));
    endtask

    // The testbench's own model must give the file's samples for every transmitted burst
    function automatic void cross_check(Burst b, int id, int entry[6]);
      int out_i[];
      int out_q[];
      int differ;
      model_output(b.sym_i, b.sym_q, b.length, id, b.gain, entry, out_i, out_q);
      differ = 0;
      for (int m = 0; m < b.samples; m++)
        if (out_i[m] != b.exp_i[m] || out_q[m] != b.exp_q[m]) begin
          if (differ == 0)
            fail($sformatf("testbench model differs from the case file for %s at sample %0d: %0d/%0d against %0d/%0d",
                           b.name, m, out_i[m], out_q[m], b.exp_i[m], b.exp_q[m]));
          differ++;
        end
    endfunction

    function automatic Expect expect_from_file(Burst b, longint release_edge, int id, int entry[6]);
      Expect e;
      e = new();
      e.name = b.name;
      e.release_edge = release_edge;
      e.samples = b.samples;
      e.length = b.length;
      e.gain = b.gain;
      e.table_id = id;
      e.entry = entry;
      e.sym_i = b.sym_i;
      e.sym_q = b.sym_q;
      e.exp_i = b.exp_i;
      e.exp_q = b.exp_q;
      if (b.variants > 1) begin
        e.has_alt = 1;
        e.alt_i = b.alt_i;
        e.alt_q = b.alt_q;
      end
      return e;
    endfunction

    function automatic Expect expect_from_model(string name, int sym_i[], int sym_q[], int length, int id, int gain,
                                                int entry[6], longint release_edge);
      Expect e;
      e = new();
      e.name = name;
      e.release_edge = release_edge;
      e.samples = burst_samples(length, lanes);
      e.length = length;
      e.gain = gain;
      e.table_id = id;
      e.entry = entry;
      e.sym_i = sym_i;
      e.sym_q = sym_q;
      e.from_model = 1;
      model_output(sym_i, sym_q, length, id, gain, entry, e.exp_i, e.exp_q);
      return e;
    endfunction

    // Queues one burst on the modem links; the flags hold items back past the start time
    function automatic void send_burst(logic [63:0] desc, logic [63:0] beats[], longint release_edge, int flags,
                                       Expect e);
      longint hold;
      hold = release_edge + 1;
      desc_queue.push_back({desc[63:32], start_time(release_edge)});
      desc_not_before.push_back(flags[1] ? hold : 0);
      foreach (beats[i]) begin
        beat_queue.push_back(beats[i]);
        beat_last_queue.push_back(i == beats.size() - 1);
        beat_not_before.push_back(flags[0] && i == beats.size() - 1 ? hold : 0);
      end
      if (e != null)
        expect_queue.push_back(e);
    endfunction

    function automatic int latency_guess();
      return latency_seen >= 0 ? latency_seen : RELEASE_TO_DAC;
    endfunction

    task automatic read_counters(output int late, output int invalid, output int bursts);
      logic [31:0] value;
      reg_read(REG_LATE_COUNT, value);
      late = int'(value[15:0]);
      reg_read(REG_INVALID_COUNT, value);
      invalid = int'(value[15:0]);
      reg_read(REG_BURST_COUNT, value);
      bursts = int'(value[15:0]);
    endtask

    task automatic expect_counters(int late, int invalid, int bursts, string what);
      reg_expect(REG_LATE_COUNT, 32'(late), '1, what);
      reg_expect(REG_INVALID_COUNT, 32'(invalid), '1, what);
      reg_expect(REG_BURST_COUNT, 32'(bursts & 16'hFFFF), '1, what);
    endtask

    // Loads the sets and zones that the case starts from
    task automatic case_setup();
      for (int s = 0; s < 20; s++)
        if (case_header[2][s])
          load_set(s, s);
      zones_load(case_header[3] != 0);
    endtask

    task automatic lms_settings_from_case();
      lb_path_delay = int'(case_lms[2]);
      for (int i = 0; i < 4; i++)
        lb_matrix[i] = sext(case_lms[3 + i][15:0], 16);
      lb_offset[0] = sext(case_lms[7][15:0], 16);
      lb_offset[1] = sext(case_lms[8][15:0], 16);
    endtask

    // Plays the loaded case from T0 at edge t0. Returns when every burst has played.
    task automatic play_case(longint t0);
      int table_of_set[20];
      int entry_of_zone[20][6];
      int late;
      int invalid;
      int sent;
      int late_before;
      int invalid_before;
      int bursts_before;
      int rewrite_index;
      int entry[6];
      Expect e;
      Burst b;
      logic [31:0] regs[SET_VALUES];
      int new_table;
      longint end_edge;

      case_t0 = t0;
      case_done = 0;
      read_counters(late_before, invalid_before, bursts_before);
      reg_write(REG_SCHED_EVENTS, 32'h3);

      // Contents in force for each burst, and the tables that rewrites bring
      for (int s = 0; s < 20; s++)
        table_of_set[s] = set_valid[s] ? set_table(s) : -1;
      entry_of_zone = zone_entry;
      rewrite_index = -1;
      new_table = -1;
      late = 0;
      invalid = 0;
      sent = 0;
      foreach (case_bursts[k]) begin
        b = case_bursts[k];
        e = null;
        if (b.outcome == 0) begin
          entry_from_regs(b.zone_regs[0], b.zone_regs[1], b.zone_regs[2], entry);
          cross_check(b, table_of_set[b.set], entry);
          e = expect_from_file(b, t0 + b.offset, table_of_set[b.set], entry);
          sent++;
        end else if (b.outcome == 1) begin
          late++;
        end else begin
          invalid++;
        end
        send_burst(b.desc, b.beats, t0 + b.offset, b.flags, e);
        if (b.action == 1) begin
          for (int i = 0; i < SET_VALUES; i++)
            regs[i] = b.action_values[i][31:0];
          new_table = find_table(regs);
          if (new_table < 0)
            new_table = add_table($sformatf("%s rewrite", b.name), regs);
          table_of_set[b.set] = new_table;
          rewrite_index = k;
        end
      end

      fork
        case_actions();
      join_none

      end_edge = t0 + longint'(case_header[5]) + latency_guess() + 200;
      wait_until_cycle(end_edge);
      wait_bursts_done(end_edge + 20000, case_name);
      while (!case_done)
        @(posedge core_clk);
      if (!modem_idle())
        fail($sformatf("%s: the modem still holds %0d descriptors and %0d beats", case_name, desc_queue.size(),
                       beat_queue.size()));

      expect_counters(late_before + late, invalid_before + invalid, bursts_before + sent, case_name);
      reg_expect(REG_SCHED_EVENTS, {30'b0, invalid > 0, late > 0}, '1, {case_name, " events"});
      reg_write(REG_SCHED_EVENTS, 32'h3);
      reg_expect(REG_SCHED_EVENTS, 32'h0, '1, {case_name, " events after clearing"});
    endtask

    // The case's set rewrite, zone commit and capture, each at its time
    task automatic case_actions();
      Burst b;
      Expect e;
      int index;
      foreach (case_bursts[k]) begin
        b = case_bursts[k];
        if (b.action == 1)
          action_rewrite(k);
        else if (b.action == 2)
          action_zone(k);
        else if (b.action == 3)
          action_arm(k);
      end
      case_done = 1;
    endtask

    function automatic Expect find_expect(string name);
      foreach (expect_queue[i])
        if (expect_queue[i].name == name)
          return expect_queue[i];
      if (current != null)
        if (current.name == name)
          return current;
      foreach (finished_bursts[i])
        if (finished_bursts[i].name == name)
          return finished_bursts[i];
      return null;
    endfunction

    task automatic action_rewrite(int k);
      Burst b;
      logic [31:0] regs[SET_VALUES];
      logic [31:0] value;
      int id;
      longint release_edge;
      longint drain_end;
      bit matched;
      b = case_bursts[k];
      for (int i = 0; i < SET_VALUES; i++)
        regs[i] = b.action_values[i][31:0];
      id = find_table(regs);
      release_edge = case_t0 + b.offset;
      drain_end = release_edge + b.samples;

      // the words went to the spare slot before T0
      if (slot_table[spare_slot] != id)
        fail($sformatf("%s: the rewrite was not staged before T0", b.name));
      wait_until_cycle(release_edge + 30);
      commit_set(b.set, 0);
      reg_expect(REG_COEF_STATUS, 32'h1, 32'h1, "commit pending while the set plays");
      if (probe_pending)
        coef_pending_probes(b.set);
      reg_poll(REG_COEF_STATUS, 32'h1, 32'h0, 2000, matched, value);
      if (!matched)
        fail($sformatf("%s: commit of set %0d never applied", b.name, b.set));
      else if (core_cycle < drain_end - 40)
        fail($sformatf("%s: commit of set %0d applied at about edge %0d, before the drain ended at %0d", b.name, b.set,
                       core_cycle, drain_end));
      else
        note($sformatf("%s: commit of set %0d seen applied at about edge %0d, the burst's drain ended at edge %0d",
                       b.name, b.set, core_cycle, drain_end));
      apply_commit(b.set);
      reg_expect(REG_COEF_STATUS, 32'(spare_slot) << 4, 32'h1F0, "spare slot after the rewrite");
      reg_expect(REG_COEF_VALID, 32'(valid_mask()), '1, "valid sets after the rewrite");
    endtask

    // Writes while a commit is pending must end with PSLVERR and change nothing
    task automatic coef_pending_probes(int s);
      reg_write_error(REG_COEF_DATA0, 32'h1357_9BDF);
      reg_write_error(REG_COEF_DATA0 + 16'h8, 32'h2468_ACE0);
      reg_write_error(REG_COEF_WRITE, 32'h0000_0015);
      reg_write_error(REG_COEF_COMMIT, 32'((s + 1) % 20));
      reg_write_error(REG_COEF_COMMIT, 32'(s));
      for (int position = 0; position < 4; position++)
        reg_expect(REG_COEF_DATA0 + 16'(4 * position), holding[position], '1, "holding word while a commit is pending");
      reg_expect(REG_COEF_STATUS, 32'h1, 32'h1, "commit still pending after refused writes");
    endtask

    task automatic action_zone(int k);
      Burst b;
      Expect e;
      int z;
      int entry[6];
      logic [31:0] value;
      bit matched;
      b = case_bursts[k];
      z = int'(b.action_values[0]);
      entry_from_regs(b.action_values[1][31:0], b.action_values[2][31:0], b.action_values[3][31:0], entry);
      e = find_expect(b.name);
      while (e.start_edge < 0)
        @(posedge core_clk);
      zone_take();
      reg_wait(REG_ZONE_STATUS, 32'h1, 32'h0, 10, "APB zone copy before the commit");
      reg_write(REG_ZONE_SEL, 32'(z));
      reg_write(REG_ZONE_M0, b.action_values[1][31:0]);
      reg_write(REG_ZONE_M1, b.action_values[2][31:0]);
      reg_write(REG_ZONE_DC, b.action_values[3][31:0]);
      reg_write(REG_ZONE_COMMIT, 32'h1);
      if (core_cycle >= e.start_edge + e.samples - 20)
        fail($sformatf("%s: the zone commit ended after the burst", b.name));
      reg_expect(REG_ZONE_STATUS, 32'h1, 32'h1, "APB copy pending while the zone plays");
      if (probe_pending) begin
        reg_write_error(REG_ZONE_SEL, 32'((z + 1) % 20));
        reg_write_error(REG_ZONE_M0, 32'h0BAD_0BAD);
        reg_write_error(REG_ZONE_M1, 32'h0BAD_0BAD);
        reg_write_error(REG_ZONE_DC, 32'h0BAD_0BAD);
        reg_write_error(REG_ZONE_COMMIT, 32'h1);
        reg_expect(REG_ZONE_RD_M0, pack16(zone_entry[z][0], zone_entry[z][1]), '1, "live entry while the copy waits");
        reg_expect(REG_ZONE_RD_DC, pack16(zone_entry[z][4], zone_entry[z][5]), '1, "live entry while the copy waits");
        reg_expect(REG_ZONE_M0, b.action_values[1][31:0], '1, "staging entry after refused writes");
      end
      reg_poll(REG_ZONE_STATUS, 32'h1, 32'h0, 2000, matched, value);
      if (!matched)
        fail($sformatf("%s: APB copy to zone %0d never applied", b.name, z));
      else if (core_cycle < e.start_edge + e.samples - 40)
        fail($sformatf("%s: APB copy to zone %0d applied during the burst", b.name, z));
      zone_give();
      zone_entry[z] = entry;
      zone_expect(z, entry, "entry after the APB copy");
    endtask

    // Arms the capture, then checks the events, the entry and some of the captured pairs
    task automatic action_arm(int k);
      Burst b;
      Expect captured;
      int zone;
      int delay;
      int expected_event;
      int variant;
      int entry[6];
      int result[6];
      int ref_i[];
      int ref_q[];
      int lb_i_pairs[];
      int lb_q_pairs[];
      logic [31:0] value;
      bit matched;
      int pair;
      longint next_start;
      b = case_bursts[k];
      zone = int'(case_lms[0][4:0]);
      delay = int'(case_lms[1]);
      expected_event = int'(case_lms[9]);
      if (k > 0)
        wait_until_cycle(case_t0 + case_bursts[k - 1].offset + 10);
      reg_write(REG_LMS_CTRL, case_lms[0][31:0]);
      reg_write(REG_CAP_DELAY, case_lms[1][31:0]);
      reg_write(REG_LMS_CMD, 32'h1);
      if (core_cycle >= case_t0 + b.offset)
        fail($sformatf("%s: arming ended after the start time", b.name));
      reg_expect(REG_LMS_STATUS, 32'h1, 32'hF, "armed");
      reg_read_error(REG_CAP_DATA);
      reg_write_error(REG_LMS_CTRL, case_lms[0][31:0]);
      reg_write_error(REG_CAP_DELAY, 32'h5);
      reg_write_error(REG_LMS_CMD, 32'h1);

      // the captured burst is the first of the zone from here on
      captured = null;
      next_start = -1;
      for (int i = k; i < case_bursts.size(); i++)
        if (case_bursts[i].outcome == 0 && case_bursts[i].zone == zone) begin
          if (captured == null) begin
            captured = find_expect(case_bursts[i].name);
            for (int j = i + 1; j < case_bursts.size() && next_start < 0; j++)
              if (case_bursts[j].outcome == 0 && !case_bursts[j].synthetic)
                next_start = case_t0 + case_bursts[j].offset;
          end
        end
      if (captured == null) begin
        fail($sformatf("%s: no burst of zone %0d to capture", b.name, zone));
        return;
      end
      while (captured.start_edge < 0)
        @(posedge core_clk);
      lms_capture_c0 = int'(captured.start_edge);
      variant = ((captured.start_edge + delay) & 1) == lb_parity ? 0 : 1;
      lms_variant = variant;
      note($sformatf("%s: capture on %s, loopback phase gives variant %0d", b.name, captured.name, variant));

      reg_poll(REG_LMS_EVENTS, 32'h3, 32'h0, 1, matched, value);
      reg_read_error(REG_CAP_DATA);
      reg_poll(REG_LMS_EVENTS, 32'h3, 32'(expected_event), 400, matched, value);
      if (!matched)
        fail($sformatf("%s: LMS_EVENTS 0x%08x, expected 0x%0x", b.name, value, expected_event));
      if (next_start >= 0 && core_cycle >= next_start)
        fail($sformatf("%s: the LMS finished only at edge %0d, after the next start %0d", b.name, core_cycle, next_start));
      reg_expect(REG_LMS_STATUS, 32'h0, 32'hF, "LMS idle after its event");

      if (expected_event == 1) begin
        entry_from_regs(case_lms[11 + 3 * variant][31:0], case_lms[12 + 3 * variant][31:0],
                        case_lms[13 + 3 * variant][31:0], entry);

        // own check of the file's pairs and result
        ref_i = new[PAIRS];
        ref_q = new[PAIRS];
        lb_i_pairs = new[PAIRS];
        lb_q_pairs = new[PAIRS];
        for (int p = 0; p < PAIRS; p++) begin
          ref_i[p] = sext(case_pairs[variant][0][p][13:0], 14);
          ref_q[p] = sext(case_pairs[variant][0][p][29:16], 14);
          lb_i_pairs[p] = sext(case_pairs[variant][1][p][13:0], 14);
          lb_q_pairs[p] = sext(case_pairs[variant][1][p][29:16], 14);
        end
        check_pairs(captured, variant, delay, ref_i, ref_q, lb_i_pairs, lb_q_pairs);
        lms_adapt(ref_i, ref_q, lb_i_pairs, lb_q_pairs, zone_entry[zone], int'(case_lms[0][12:8]),
                  int'(case_lms[0][23:16]), result);
        if (result != entry)
          fail($sformatf("%s: testbench LMS result %p differs from the case file %p", b.name, result, entry));

        zone_expect(zone, entry, "entry after the LMS copy");
        zone_entry[zone] = entry;
        for (int p = 0; p < PAIRS; p++) begin
          kept_pairs[0][p] = case_pairs[variant][0][p];
          kept_pairs[1][p] = case_pairs[variant][1][p];
        end
        kept_valid = 1;

        // pairs through CAP_ADDR and CAP_DATA
        for (int i = 0; i < 10; i++) begin
          pair = i < 3 ? i : i < 5 ? PAIRS - 5 + i : random_range(3, PAIRS - 3);
          reg_write(REG_CAP_ADDR, 32'(pair));
          reg_expect(REG_CAP_DATA, case_pairs[variant][0][pair], 32'h3FFF_3FFF, $sformatf("reference of pair %0d", pair));
          reg_write(REG_CAP_ADDR, 32'(pair) | 32'h1_0000);
          reg_expect(REG_CAP_DATA, case_pairs[variant][1][pair], 32'h3FFF_3FFF, $sformatf("loopback of pair %0d", pair));
        end
      end else begin
        zone_expect(zone, zone_entry[zone], "entry after a failed capture");
        pairs_not_reached(captured);
      end
      reg_write(REG_LMS_EVENTS, 32'h1);
      reg_expect(REG_LMS_EVENTS, 32'(expected_event & 2), 32'h3, "LMS_EVENTS after clearing done");
      reg_write(REG_LMS_EVENTS, 32'h2);
      reg_expect(REG_LMS_EVENTS, 32'h0, 32'h3, "LMS_EVENTS after clearing failed");
    endtask

    // A failed capture takes at most one reference every second sample of its burst. The pairs
    // beyond that must still read as the last complete capture left them.
    task automatic pairs_not_reached(Expect captured);
      int reached;
      int pair;
      if (!kept_valid) begin
        fail($sformatf("%s: no complete capture before the failed one", captured.name));
        return;
      end
      reached = captured.samples / 2 + 4;
      if (reached > PAIRS - 8) begin
        fail($sformatf("%s: the failed capture may reach pair %0d", captured.name, reached));
        return;
      end
      for (int i = 0; i < 8; i++) begin
        pair = i < 2 ? PAIRS - 1 - i : i == 2 ? reached : random_range(reached, PAIRS - 1);
        reg_write(REG_CAP_ADDR, 32'(pair));
        reg_expect(REG_CAP_DATA, kept_pairs[0][pair], 32'h3FFF_3FFF,
                   $sformatf("reference of pair %0d, not reached by the failed capture", pair));
        reg_write(REG_CAP_ADDR, 32'(pair) | 32'h1_0000);
        reg_expect(REG_CAP_DATA, kept_pairs[1][pair], 32'h3FFF_3FFF,
                   $sformatf("loopback of pair %0d, not reached by the failed capture", pair));
      end
    endtask

    // The file's pairs must be the captured burst's samples and their loopback
    function automatic void check_pairs(Expect captured, int variant, int delay, int ref_i[], int ref_q[],
                                        int lb_i_pairs[], int lb_q_pairs[]);
      int m;
      int source;
      int want_i;
      int want_q;
      int src_i;
      int src_q;
      int differ;
      differ = 0;
      for (int k = 0; k < PAIRS; k++) begin
        m = 2 * k + variant;
        if (ref_i[k] != captured.exp_i[m] || ref_q[k] != captured.exp_q[m])
          differ++;
        source = m + delay - lb_path_delay;
        src_i = source >= 0 && source < captured.samples ? captured.exp_i[source] : 0;
        src_q = source >= 0 && source < captured.samples ? captured.exp_q[source] : 0;
        want_i = distort(src_i, src_q, lb_matrix[0], lb_matrix[1], lb_offset[0]);
        want_q = distort(src_i, src_q, lb_matrix[2], lb_matrix[3], lb_offset[1]);
        if (lb_i_pairs[k] != want_i || lb_q_pairs[k] != want_q)
          differ++;
      end
      if (differ > 0)
        fail($sformatf("%s: %0d captured values in the case file disagree with the testbench's loopback", captured.name,
                       differ));
    endfunction

    // Plays a whole case file: sets, zones, staged rewrite, bursts and checks
    task automatic run_case(string name, int variant_target = -1);
      longint t0;
      int lead;
      load_case(name);
      case_setup();
      foreach (case_bursts[k])
        if (case_bursts[k].action == 1) begin
          logic [31:0] regs[SET_VALUES];
          int id;
          for (int i = 0; i < SET_VALUES; i++)
            regs[i] = case_bursts[k].action_values[i][31:0];
          id = find_table(regs);
          if (id < 0)
            id = add_table($sformatf("%s rewrite", case_bursts[k].name), regs);
          write_spare(id);
        end
      if (case_has_lms)
        lms_settings_from_case();

      // T0 leaves room to deliver the first bursts
      lead = 3000;
      foreach (case_bursts[k])
        if (case_bursts[k].offset < 3000)
          lead = 3000 + case_bursts[k].beat_count * 5;
      t0 = core_cycle + lead;
      if (case_has_lms && variant_target >= 0) begin
        foreach (case_bursts[k])
          if (case_bursts[k].outcome == 0 && case_bursts[k].zone == int'(case_lms[0][4:0]) &&
              k >= int'(case_lms[10])) begin
            if ((((t0 + case_bursts[k].offset + latency_guess() + case_lms[1]) & 1) == lb_parity) != (variant_target == 0))
              t0++;
            break;
          end
      end
      note($sformatf("case %s: T0 at edge %0d, net_time 0x%08x", name, t0, start_time(t0)));
      play_case(t0);
    endtask

    // ------------------------------------------------------------------------------------------
    // Resets

    function automatic void on_core_reset();
      expect_queue.delete();
      if (current != null)
        current.cut_allowed = 1;
      store_reset();
    endfunction

    function automatic void on_mdm_reset(longint reset_edge);
      Expect kept[$];
      modem_flush();
      if (current != null)
        if (!current.unexpected && !current.truncatable) begin
          current.got_i = new[current.samples];
          current.got_q = new[current.samples];
          for (int m = 0; m < sample_index; m++) begin
            current.got_i[m] = current.exp_i[m];
            current.got_q[m] = current.exp_q[m];
          end
          current.truncatable = 1;
        end
      foreach (expect_queue[i])
        if (expect_queue[i].release_edge <= reset_edge) begin
          expect_queue[i].truncatable = 1;
          kept.push_back(expect_queue[i]);
        end
      expect_queue = kept;
    endfunction

    // Asserts the chosen resets together for the given lengths (ns)
    task automatic pulse_resets(bit core, bit mdm, bit apb, real core_ns, real mdm_ns, real apb_ns);
      step_off_edges();
      if (core) begin
        core_rst_n = 0;
        on_core_reset();
      end
      if (mdm) begin
        mdm_rst_n = 0;
        on_mdm_reset(core_cycle);
      end
      if (apb)
        apb_rst_n = 0;
      fork
        if (core) begin
          #(core_ns);
          step_off_edges();
          core_rst_n = 1;
        end
        if (mdm) begin
          #(mdm_ns);
          step_off_edges();
          mdm_rst_n = 1;
        end
        if (apb) begin
          #(apb_ns);
          step_off_edges();
          apb_rst_n = 1;
        end
      join
    endtask

    // ------------------------------------------------------------------------------------------
    // Tests

    // Random symbols packed into beats, unused bits random
    function automatic Burst make_burst(string name, int length, int set, int zone, int gain, bit full_scale);
      Burst b;
      b = new();
      b.name = name;
      b.length = length;
      b.set = set;
      b.zone = zone;
      b.gain = gain;
      b.outcome = 0;
      b.flags = 0;
      b.action = 0;
      b.variants = 1;
      b.beat_count = (length + 1) / 2;
      b.samples = burst_samples(length, lanes);
      b.desc = make_desc(0, length, set, zone, gain);
      b.sym_i = new[length];
      b.sym_q = new[length];
      b.beats = new[b.beat_count];
      for (int j = 0; j < length; j++) begin
        b.sym_i[j] = full_scale ? (random32() & 1 ? 2047 : -2048) : random_range(-2048, 2047);
        b.sym_q[j] = full_scale ? (random32() & 1 ? 2047 : -2048) : random_range(-2048, 2047);
      end
      pack_beats(b);
      return b;
    endfunction

    function automatic void pack_beats(Burst b);
      foreach (b.beats[i]) begin
        b.beats[i] = {random32(), random32()};
        for (int half = 0; half < 2; half++)
          if (2 * i + half < b.length) begin
            b.beats[i][32 * half +: 12] = 12'(b.sym_i[2 * i + half]);
            b.beats[i][32 * half + 16 +: 12] = 12'(b.sym_q[2 * i + half]);
          end
      end
    endfunction

    // Expected samples for a burst sent now: the file's when the set and zone hold what the file
    // assumed, else the testbench's model
    function automatic Expect expect_now(Burst b, longint release_edge, int file_table);
      int entry[6];
      int id;
      entry_from_regs(b.zone_regs[0], b.zone_regs[1], b.zone_regs[2], entry);
      id = set_table(b.set);
      if (b.exp_i.size() == b.samples && b.samples > 0 && id == file_table && entry == zone_entry[b.zone])
        return expect_from_file(b, release_edge, id, entry);
      return expect_from_model(b.name, b.sym_i, b.sym_q, b.length, id, b.gain, zone_entry[b.zone], release_edge);
    endfunction

    function automatic longint burst_end(longint release_edge, Burst b);
      return release_edge + burst_samples(b.length, lanes);
    endfunction

    // Sends bursts back to back from the release edge and waits until they have played
    task automatic send_and_check(Burst bursts[$], longint first_release, int file_table, string what);
      longint release_edge;
      release_edge = first_release;
      foreach (bursts[i]) begin
        send_burst(bursts[i].desc, bursts[i].beats, release_edge, 0, expect_now(bursts[i], release_edge, file_table));
        release_edge = burst_end(release_edge, bursts[i]);
      end
      wait_until_cycle(release_edge + latency_guess() + 20);
      wait_bursts_done(release_edge + latency_guess() + 5000, what);
    endtask

    // Sends a burst that must be rejected and checks that nothing reaches the DAC
    task automatic send_rejected(Burst b, logic [63:0] desc, longint release_edge);
      send_burst(desc, b.beats, release_edge, 0, null);
      wait_until_cycle(burst_end(release_edge, b) + latency_guess() + 100);
    endtask

    // ------------------------------------------------------------------------------------------

    task automatic test_workload();
      real total;
      int count;
      real average;
      run_case("sustained");

      // The specification's drain of D slots is the guard between bursts, so the symbol rate is the
      // burst window less D * S over the symbols
      total = 0.0;
      count = 0;
      foreach (finished_bursts[i])
        if (finished_bursts[i].length > 0) begin
          total += real'(finished_bursts[i].window - DRAIN * slot) / real'(finished_bursts[i].length);
          count++;
        end
      if (count == 0) begin
        fail("no burst measured for the workload figure");
        return;
      end
      average = total / count;
      if (average == real'(int'(average)))
        $display("FIGURE symbol_cycles %0d", int'(average));
      else
        $display("FIGURE symbol_cycles %0.3f", average);
      $display("FIGURE lanes %0d", lanes);
    endtask

    task automatic test_offsets();
      run_case("basic");
      run_case("offsets");
      note($sformatf("net_time now 0x%08x (wrapped from 0x%08x)", net_time, time_base));
    endtask

    task automatic test_longshort();
      run_case("long_short_long");
    endtask

    task automatic test_saturation();
      run_case("saturation");
      gain_sweep();
      lane_limit();
    endtask

    // Gains whose Booth digits take every row of the gain multiplier, positive and negative
    task automatic gain_sweep();
      int gains[6];
      Burst bursts[$];
      gains = '{1, 333, 777, 1234, 1535, 2046};

      // after the stress rewrite the spare slot holds the file's set 0
      restore_set(2, 0);
      foreach (gains[i])
        bursts.push_back(make_burst($sformatf("gain %0d", gains[i]), 16 + 8 * i, 2, 5, gains[i], 0));
      send_and_check(bursts, core_cycle + 2500, -1, "gain sweep");
    endtask

    // The last lane saturates low at its fifth product and comes back with its sixth, while
    // lane 0 balances it, so that the phase sum stays inside the range and shows the exact
    // limit value. Only phase 1 and the taps of lanes 0 and 7 carry coefficients.
    task automatic lane_limit();
      logic [31:0] regs[SET_VALUES];
      int taps_per_lane;
      int index;
      int tap;
      int id;
      Burst b;
      taps_per_lane = TAPS / lanes;
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 12; word++)
          for (int position = 0; position < 4; position++) begin
            index = coef_index(lanes, macro, word, position);
            tap = index % TAPS;
            regs[(macro * 12 + word) * 4 + position] =
              index / TAPS == 1 && (tap < 3 || tap >= TAPS - taps_per_lane) ? 32'h8000_8000 : 32'h0;
          end
      id = find_table(regs);
      if (id < 0)
        id = add_table("lane limit", regs);
      load_set(9, id);

      // at slot 47 the last lane holds symbols 5 to 0 and lane 0 holds 47 to 45
      b = make_burst("lane limit", 48, 9, 0, 1024, 0);
      for (int j = 0; j < b.length; j++) begin
        b.sym_i[j] = j == 0 || j >= 45 ? -2048 : j <= 5 ? 2047 : 0;
        b.sym_q[j] = b.sym_i[j];
      end
      pack_beats(b);
      send_and_check('{b}, core_cycle + 2500, -1, "lane limit");
    endtask

    task automatic test_late_invalid();
      int accepted;
      load_case("late_invalid");
      fork
        begin
          // head descriptor waiting, then a burst active
          accepted = desc_accepted;
          while (desc_accepted == accepted)
            @(posedge core_clk);
          wait_core(40);
          if (case_t0 + case_bursts[0].offset > core_cycle + 400)
            reg_expect(REG_SCHED_STATUS, 32'h4, 32'h7, "head descriptor waiting");
          wait_until_cycle(case_t0 + case_bursts[0].offset + latency_guess() + 200);
          reg_expect(REG_SCHED_STATUS, 32'h1, 32'h3, "burst active");
        end
      join_none
      run_case("late_invalid");
      reg_expect(REG_SCHED_STATUS, 32'h0, '1, "scheduler idle after the case");
      overlong_stream();
      descriptor_capacity();
      inhibit_releases();
    endtask

    // A stream burst of more than 512 beats ends at its sym_tlast: its descriptor is rejected
    // and the next burst starts with the following beat
    task automatic overlong_stream();
      Burst next;
      logic [63:0] beats[];
      longint release_edge;
      int late;
      int invalid;
      int bursts;
      read_counters(late, invalid, bursts);
      beats = new[600];
      foreach (beats[i])
        beats[i] = {random32(), random32()};
      next = make_burst("after an overlong stream", 10, 8, 8, 1024, 0);
      release_edge = core_cycle + 4000;
      send_burst(make_desc(0, 1024, 1, 1, 1024), beats, release_edge, 0, null);
      send_and_check('{next}, release_edge + 1000, -1, "burst after an overlong stream");
      expect_counters(late, invalid + 1, bursts + 1, "overlong stream burst");
      reg_expect(REG_SCHED_EVENTS, 32'h2, '1, "invalid event of an overlong stream burst");
      reg_write(REG_SCHED_EVENTS, 32'h3);
    endtask

    // Six descriptors are taken before desc_ready falls, and all of them play in order
    task automatic descriptor_capacity();
      Burst bursts[$];
      int accepted;
      int late;
      int invalid;
      int count;
      longint first_release;
      read_counters(late, invalid, count);
      for (int i = 0; i < 8; i++)
        bursts.push_back(make_burst($sformatf("queued %0d", i), 2 + i % 3, i % 2 ? 1 : 8, i % 2 ? 1 : 8, 1024, 0));
      accepted = desc_accepted;
      first_release = core_cycle + 3000;
      fork
        send_and_check(bursts, first_release, -1, "eight queued descriptors");
        begin
          wait_core(1500);
          if (core_cycle >= first_release)
            fail("descriptor capacity checked only after the first release");
          if (desc_accepted - accepted != 6 || desc_ready || !desc_valid)
            fail($sformatf("%0d descriptors taken ahead of the first start time, desc_ready %b, expected 6 and low",
                           desc_accepted - accepted, desc_ready));
          reg_expect(REG_SCHED_STATUS, 32'h4, 32'h7, "head descriptor waiting with the queue full");
        end
      join
      expect_counters(late, invalid, count + 8, "eight queued descriptors");
    endtask

    // TX_CTRL writes placed against start times. Edge k of a write counts core_clk edges from its
    // setup edge, and a release at k <= 3 must see the old inhibit and one at k >= 5 the new, so
    // every start time here sits at k = 3 or k = 5 of a write, or well away from both.
    task automatic inhibit_releases();
      Burst bursts[7];
      string names[7];
      int lengths[7];
      longint release_edge[7];
      bit dropped[7];
      longint set_at;
      longint set_edge;
      longint clear_at;
      longint clear_edge;
      longint pair_at;
      longint pair_edge;
      longint pair_clear_edge;
      longint silent_end;
      int latency;
      int late;
      int invalid;
      int count;
      names = '{"released at k = 3 of the set", "after the burst that inhibit let run",
                "released at k = 5 of the clear", "at k = 5 of the shortest pair's set",
                "in the middle of the shortest pair", "at k = 3 of the shortest pair's clear",
                "after the shortest pair"};
      lengths = '{3, 2, 4, 2, 3, 2, 5};
      dropped = '{0, 1, 0, 1, 1, 1, 0};
      @(posedge core_clk);
      core_rise_ps = now_ps();
      core_rise_index = core_cycle;
      if (!periods_exact()) begin
        fail($sformatf("%s (core_clk %0d ps over %0d periods, apb_clk %0d ps over %0d)",
                       "clock periods are not a whole number of ps, so TX_CTRL writes cannot be placed",
                       core_rise_ps - core_first_ps, core_rise_index, apb_rise_ps - apb_first_ps, apb_rises - 1));
        return;
      end
      latency = latency_guess();
      read_counters(late, invalid, count);
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL before the inhibit");
      reg_write(REG_SCHED_EVENTS, 32'h3);
      foreach (bursts[i])
        bursts[i] = make_burst($sformatf("inhibit %0d, %s", i, names[i]), lengths[i], i % 2 ? 1 : 8, i % 2 ? 1 : 8,
                               1024, 0);

      // First release at k = 3 of the set, and its successor at the earliest release after it
      set_at = plan_setup(core_cycle + 2500, 0, set_edge);
      release_edge[0] = set_edge + 2;
      release_edge[1] = burst_end(release_edge[0], bursts[0]);

      // Next release at k = 5 of the clear
      clear_at = plan_setup(release_edge[1] + 800, 0, clear_edge);
      release_edge[2] = clear_edge + 4;

      // Shortest pair after that burst's drain: the clear's setup edge comes five apb_clk
      // cycles after the set's
      pair_at = plan_setup(burst_end(release_edge[2], bursts[2]) + 50, 5, pair_edge);
      pair_clear_edge = core_edge_after(pair_at + 5 * apb_period_ps());
      release_edge[3] = pair_edge + 4;
      release_edge[5] = pair_clear_edge + 2;
      release_edge[4] = (release_edge[3] + release_edge[5]) / 2;
      release_edge[6] = pair_clear_edge + 40;
      note($sformatf("inhibit: set edge 1 at %0d, clear at %0d, pair at %0d and %0d", set_edge, clear_edge, pair_edge,
                     pair_clear_edge));

      foreach (bursts[i])
        send_burst(bursts[i].desc, bursts[i].beats, release_edge[i], 0,
                   dropped[i] ? null : expect_now(bursts[i], release_edge[i], -1));

      fork
        expect_silent(release_edge[1] + latency, release_edge[2] + latency, bursts[1].name);
        begin
          silent_end = release_edge[6] + latency;
          for (int i = 3; i < 6; i++)
            if (burst_end(release_edge[i], bursts[i]) + latency < silent_end)
              silent_end = burst_end(release_edge[i], bursts[i]) + latency;
          expect_silent(release_edge[3] + latency, silent_end, "bursts of the shortest pair");
        end
        begin
          write_placed(REG_TX_CTRL, 32'h1, set_at, set_edge, "inhibit set during a burst");
          reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL after setting the inhibit");
          wait_until_cycle(release_edge[1] + 20);
          expect_counters(late + 1, invalid, count + 1, "burst after the one that inhibit let run");
          reg_expect(REG_SCHED_EVENTS, 32'h1, '1, "late event of a burst held by inhibit");
          reg_write(REG_SCHED_EVENTS, 32'h1);

          write_placed(REG_TX_CTRL, 32'h0, clear_at, clear_edge, "inhibit cleared before a release");
          reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after clearing the inhibit");
          wait_until_cycle(release_edge[2] + 20);
          expect_counters(late + 1, invalid, count + 2, "burst after clearing the inhibit");
          reg_expect(REG_SCHED_EVENTS, 32'h0, '1, "no event for a burst after clearing the inhibit");

          write_placed(REG_TX_CTRL, 32'h1, pair_at, pair_edge, "shortest set and clear");
          reg_write(REG_TX_CTRL, 32'h0);
          if (setup_first_edge != pair_clear_edge)
            fail($sformatf("shortest set and clear: the clear has edge 1 at core_clk edge %0d, expected %0d %s",
                           setup_first_edge, pair_clear_edge, "five apb_clk cycles after the set"));
          wait_until_cycle(release_edge[6] + 20);
          expect_counters(late + 4, invalid, count + 3, "shortest set and clear");
          reg_expect(REG_SCHED_EVENTS, 32'h1, '1, "late event of the shortest set and clear");
          reg_write(REG_SCHED_EVENTS, 32'h1);
          reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after the shortest set and clear");
          wait_bursts_done(burst_end(release_edge[6], bursts[6]) + latency + 500, "inhibit");
        end
      join
    endtask

    // ------------------------------------------------------------------------------------------

    // Queues rejected bursts of one symbol, zone 20, starting far ahead so that none is late
    function automatic void queue_rejected(int count, longint release_edge);
      logic [63:0] desc;
      logic [63:0] beats[];
      desc = make_desc(0, 1, 0, 20, 1024);
      beats = new[1];
      for (int i = 0; i < count; i++) begin
        beats[0] = {random32(), random32()};
        send_burst(desc, beats, release_edge, 0, null);
      end
    endfunction

    task automatic wait_modem_idle(longint deadline, string what);
      while (!modem_idle() && core_cycle < deadline)
        @(posedge core_clk);
      if (!modem_idle())
        fail($sformatf("%s: the modem links still hold %0d descriptors and %0d beats at edge %0d", what,
                       desc_queue.size(), beat_queue.size(), core_cycle));
    endtask

    // INVALID_COUNT stops at 65,535: rejected bursts of one beat each, sent as fast as the links
    // take them, and the counter read over APB on the way, at the limit and past it
    task automatic test_counters();
      int sent;
      int chunks[2];
      longint release_edge;
      logic [31:0] value;
      bit matched;
      Burst after;
      expect_counters(0, 0, 0, "counters after reset");
      release_edge = core_cycle + (longint'(1) << 30);
      sent = 0;
      chunks = '{1000, 64535};
      foreach (chunks[i]) begin
        queue_rejected(chunks[i], release_edge);
        sent += chunks[i];
        wait_modem_idle(core_cycle + 64 * longint'(chunks[i]) + 10000, $sformatf("%0d rejected bursts", sent));
        reg_poll(REG_INVALID_COUNT, '1, 32'(sent), 20, matched, value);
        if (!matched)
          fail($sformatf("INVALID_COUNT reads %0d after %0d rejected bursts", value, sent));
        note($sformatf("%0d rejected bursts counted by edge %0d", sent, core_cycle));
      end
      reg_expect(REG_SCHED_EVENTS, 32'h2, '1, "invalid event at the counter limit");
      reg_write(REG_SCHED_EVENTS, 32'h2);

      // past the limit the counter holds and the event is still set
      queue_rejected(3, release_edge);
      wait_modem_idle(core_cycle + 2000, "rejected bursts past the counter limit");
      wait_core(200);
      expect_counters(0, 65535, 0, "three rejected bursts past the counter limit");
      reg_expect(REG_SCHED_EVENTS, 32'h2, '1, "invalid event past the counter limit");
      reg_write(REG_SCHED_EVENTS, 32'h2);

      // the scheduler still plays an exact burst
      load_set(1, 1);
      after = make_burst("after 65,538 rejected bursts", 12, 1, 4, 1024, 0);
      send_and_check('{after}, core_cycle + 2500, -1, "burst after the counter limit");
      expect_counters(0, 65535, 1, "burst after the counter limit");
    endtask

    // ------------------------------------------------------------------------------------------

    task automatic test_coefset();
      logic [31:0] regs[SET_VALUES];
      logic [31:0] values[4];
      Burst rewrite_case[$];
      Burst b;
      Burst probe;
      int single;
      int index;
      int out_i[];
      int out_q[];
      int same;
      longint release_edge;
      int late;
      int invalid;
      int bursts;
      Expect e;

      // Rewrite of the set in use, with refused writes while its commit waits
      probe_pending = 1;
      run_case("set_rewrite");
      probe_pending = 0;
      rewrite_case = case_bursts;

      // One coefficient changed through the holding word: macro 1, word 5, position 2
      regs = tables[set_table(3)].regs;
      index = (1 * 12 + 5) * 4 + 2;
      regs[index] = regs[index] ^ 32'h3A5C_0F0F;
      single = add_table("set 3 with one coefficient changed", regs);
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 12; word++) begin
          for (int position = 0; position < 4; position++)
            values[position] = tables[set_table(3)].regs[(macro * 12 + word) * 4 + position];
          write_coef_word(macro, word, values);
          if (macro == 1 && word == 5) begin
            reg_write(REG_COEF_DATA0 + 16'h8, regs[index]);
            holding[2] = regs[index];
            reg_write(REG_COEF_WRITE, 32'(1 * 16 + 5));
            for (int position = 0; position < 4; position++)
              reg_expect(REG_COEF_DATA0 + 16'(4 * position), holding[position], '1, "holding word after one write");
          end
        end
      slot_table[spare_slot] = single;

      // Commit of an idle set while another set plays takes effect at once
      b = rewrite_case[1];
      release_edge = core_cycle + 2500;
      send_burst(b.desc, b.beats, release_edge, 0, expect_now(b, release_edge, set_table(3)));
      wait_until_cycle(release_edge + 50);
      commit_set(5, 0);
      reg_wait(REG_COEF_STATUS, 32'h1, 32'h0, 5, "commit of an idle set during another set's burst");
      if (core_cycle > burst_end(release_edge, b))
        fail("commit of the idle set was checked only after the burst");
      apply_commit(5);
      reg_expect(REG_COEF_VALID, 32'(valid_mask()), '1, "valid sets after the single-coefficient load");
      wait_bursts_done(burst_end(release_edge, b) + latency_guess() + 3000, "set 3 burst");

      // The changed coefficient shows, its neighbours do not move
      probe = make_burst("set 5 single coefficient", b.length, 5, b.zone, b.gain, 0);
      probe.sym_i = b.sym_i;
      probe.sym_q = b.sym_q;
      probe.beats = b.beats;
      probe.desc = make_desc(0, b.length, 5, b.zone, b.gain);
      model_output(b.sym_i, b.sym_q, b.length, set_table(3), b.gain, zone_entry[b.zone], out_i, out_q);
      e = expect_now(probe, 0, -1);
      same = 0;
      for (int m = 0; m < e.samples; m++)
        if (e.exp_i[m] == out_i[m] && e.exp_q[m] == out_q[m])
          same++;
      if (same == e.samples)
        fail("the changed coefficient does not change the model output");
      send_and_check('{probe, rewrite_case[2]}, core_cycle + 2500, set_table(3), "single coefficient");

      // After a core reset no set is valid: a burst naming one is rejected
      read_counters(late, invalid, bursts);
      pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
      wait_core(20);
      pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
      wait_core(20);
      reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after a core reset");
      reg_expect(REG_COEF_STATUS, 32'(20) << 4, '1, "coefficient store after a core reset");
      expect_counters(0, 0, 0, "counters after a core reset");
      b = rewrite_case[2];
      send_rejected(b, b.desc, core_cycle + 1500);
      expect_counters(0, 1, 0, "burst naming a set not loaded since the core reset");
      reg_expect(REG_SCHED_EVENTS, 32'h2, '1, "invalid event");
      reg_write(REG_SCHED_EVENTS, 32'h2);

      // The spare slot kept the single-coefficient table through the reset
      restore_set(5, single);
      send_and_check('{probe}, core_cycle + 2000, -1, "set restored after a core reset");
      expect_counters(0, 1, 1, "after the restored set");
    endtask

    // ------------------------------------------------------------------------------------------

    task automatic test_zones();
      Burst inject;
      Burst zone3;
      Burst captured_case;
      int captured;
      int insert_at;
      int entry[6];
      int apb_entry[6];
      longint t0;
      longint x_release;
      logic [31:0] value;
      bit matched;
      bit side_done;
      longint side_start;

      // Zone committed while its burst plays, with refused writes while the copy waits
      probe_pending = 1;
      run_case("zone_commit");
      probe_pending = 0;

      // An APB copy and an LMS copy wait for the same zone: the APB copy goes first
      load_case("lms_even");
      case_setup();
      lms_settings_from_case();
      captured = -1;
      foreach (case_bursts[k])
        if (captured < 0 && k >= int'(case_lms[10]) && case_bursts[k].zone == int'(case_lms[0][4:0]))
          captured = k;
      captured_case = case_bursts[captured];
      inject = make_burst("zone 7 during adaptation", 150, captured_case.set, captured_case.zone, 1024, 0);
      inject.offset = captured_case.offset + captured_case.samples;
      inject.synthetic = 1;
      inject.desc = make_desc(inject.offset, inject.length, inject.set, inject.zone, inject.gain);
      model_output(inject.sym_i, inject.sym_q, inject.length, set_table(inject.set), inject.gain,
                   zone_entry[inject.zone], inject.exp_i, inject.exp_q);
      entry_from_regs(captured_case.zone_regs[0], captured_case.zone_regs[1], captured_case.zone_regs[2], entry);
      inject.zone_regs = captured_case.zone_regs;
      if (case_bursts[captured + 1].offset < inject.offset + inject.samples + 500)
        fail("lms_even leaves no room for the injected burst");
      case_bursts.insert(captured + 1, inject);
      t0 = core_cycle + 3000;
      if ((((t0 + captured_case.offset + latency_guess() + case_lms[1]) & 1) == lb_parity) != 1)
        t0++;
      x_release = t0 + inject.offset;
      apb_entry = '{15000, 1200, -900, 17500, 64, -48};
      side_done = 0;
      fork
        begin
          wait_until_cycle(x_release + latency_guess() + 200);
          zone_write(inject.zone, apb_entry, 0);
          wait_until_cycle(x_release + latency_guess() + 4000);
          reg_expect(REG_ZONE_STATUS, 32'h3, 32'h3, "APB and LMS copies both waiting for the zone");
          reg_expect(REG_LMS_STATUS, 32'h8, 32'hF, "LMS copy pending");
          reg_poll(REG_ZONE_STATUS, 32'h3, 32'h0, 400, matched, value);
          if (!matched)
            fail("zone copies never applied after the burst");
          side_done = 1;
        end
      join_none
      note($sformatf("case lms_even with an injected burst: T0 at edge %0d", t0));
      play_case(t0);
      while (!side_done)
        @(posedge core_clk);

      // LMS copy applies between APB writes of another zone's staging entry
      load_case("lms_odd");
      case_setup();
      lms_settings_from_case();
      apb_entry = '{16000, -700, 500, 16900, -25, 31};
      side_start = core_cycle;
      side_done = 0;
      fork
        begin
          logic [31:0] status;
          bit seen;
          seen = 0;
          while (!seen) begin
            reg_read(REG_LMS_STATUS, status);
            seen = status[2];
            if (core_cycle > side_start + 60000) begin
              fail("adaptation never seen for the staging collision");
              seen = 1;
            end
          end
          zone_take();
          reg_write(REG_ZONE_SEL, 32'd3);
          reg_write(REG_ZONE_M0, pack16(apb_entry[0], apb_entry[1]));
          zone_give();
          reg_poll(REG_LMS_STATUS, 32'hF, 32'h0, 400, matched, value);
          if (!matched)
            fail("LMS copy never applied during the staging writes");
          zone_take();
          reg_write(REG_ZONE_SEL, 32'd3);
          reg_write(REG_ZONE_M1, pack16(apb_entry[2], apb_entry[3]));
          reg_write(REG_ZONE_DC, pack16(apb_entry[4], apb_entry[5]));
          reg_write(REG_ZONE_COMMIT, 32'h0);
          reg_wait(REG_ZONE_STATUS, 32'h1, 32'h0, 200, "APB copy to zone 3");
          zone_give();
          zone_entry[3] = apb_entry;
          zone_expect(3, apb_entry, "zone 3 after the staging collision");
          side_done = 1;
        end
      join_none
      run_case("lms_odd", 1);
      while (!side_done)
        @(posedge core_clk);

      zone3 = case_bursts[0];
      zone_expect(7, zone_entry[7], "zone 7 after the staging collision");
      send_and_check('{zone3}, core_cycle + 2000, -1, "zone 3 burst after the staging collision");
    endtask

    // ------------------------------------------------------------------------------------------

    task automatic test_lms();
      lms_no_pass();
      run_case("lms_even", 1);
      run_case("lms_odd", 0);
      lms_fixed_point();
      run_case("lms_short");
      run_case("lms_limits");
    endtask

    // Pair k of a capture as CAP_DATA returns it, from the burst's samples and the loopback model.
    // The DAC is taken as zero outside the burst.
    function automatic void capture_pair(Expect captured, int variant, int delay, int k, output logic [31:0] ref_value,
                                         output logic [31:0] loop_value);
      int m;
      int source;
      int src_i;
      int src_q;
      m = 2 * k + variant;
      source = m + delay - lb_path_delay;
      src_i = source >= 0 && source < captured.samples ? captured.exp_i[source] : 0;
      src_q = source >= 0 && source < captured.samples ? captured.exp_q[source] : 0;
      ref_value = {2'b0, 14'(captured.exp_q[m]), 2'b0, 14'(captured.exp_i[m])};
      loop_value = {2'b0, 14'(distort(src_i, src_q, lb_matrix[2], lb_matrix[3], lb_offset[1])), 2'b0,
                    14'(distort(src_i, src_q, lb_matrix[0], lb_matrix[1], lb_offset[0]))};
    endfunction

    // An adaptation that starts at its own fixed point: zero symbols, so the DAC gives the zone's
    // offsets, and a constant loopback that the entry maps onto them with every error zero. The
    // entry must come back unchanged. Its Q product 256 * 4095 * 4 ends 1,024 below 2^22, so the
    // floor of the estimate sits just under a step.
    task automatic lms_fixed_point();
      Burst b;
      Expect captured;
      int zone;
      int entry[6];
      int result[6];
      int variant;
      int pair;
      int ref_i[];
      int ref_q[];
      int loop_i[];
      int loop_q[];
      logic [31:0] ref_value;
      logic [31:0] loop_value;
      zone = 11;
      entry = '{16384, 0, 0, 4095, 100, -200};
      lb_path_delay = 7;
      lb_matrix = '{0, 0, 0, 0};
      lb_offset = '{0, 4};
      zone_write(zone, entry, 1);
      load_set(7, 7);
      reg_write(REG_LMS_CTRL, (32'd1 << 16) | (32'd12 << 8) | 32'(zone));
      reg_write(REG_CAP_DELAY, 32'd3);
      reg_write(REG_LMS_CMD, 32'h1);
      reg_expect(REG_LMS_STATUS, 32'h1, 32'hF, "armed at the fixed point");

      b = make_burst("fixed point", 40, 7, zone, 1024, 0);
      foreach (b.sym_i[j]) begin
        b.sym_i[j] = 0;
        b.sym_q[j] = 0;
      end
      pack_beats(b);
      send_and_check('{b}, core_cycle + 2500, -1, "capture at the fixed point");
      reg_wait(REG_LMS_EVENTS, 32'h3, 32'h1, 200, "adaptation at the fixed point");
      reg_expect(REG_LMS_STATUS, 32'h0, 32'hF, "LMS idle after the fixed point");

      // the testbench's adaptation over the same pairs must agree that nothing moves
      captured = find_expect(b.name);
      variant = (captured.start_edge + 3) % 2 == lb_parity ? 0 : 1;
      ref_i = new[PAIRS];
      ref_q = new[PAIRS];
      loop_i = new[PAIRS];
      loop_q = new[PAIRS];
      for (int k = 0; k < PAIRS; k++) begin
        capture_pair(captured, variant, 3, k, ref_value, loop_value);
        kept_pairs[0][k] = ref_value;
        kept_pairs[1][k] = loop_value;
        ref_i[k] = sext(ref_value[13:0], 14);
        ref_q[k] = sext(ref_value[29:16], 14);
        loop_i[k] = sext(loop_value[13:0], 14);
        loop_q[k] = sext(loop_value[29:16], 14);
      end
      kept_valid = 1;
      lms_adapt(ref_i, ref_q, loop_i, loop_q, entry, 12, 1, result);
      if (result != entry)
        fail($sformatf("testbench LMS moves the fixed point %p to %p", entry, result));
      zone_expect(zone, entry, "entry after an adaptation at its fixed point");
      for (int i = 0; i < 4; i++) begin
        pair = i == 0 ? 0 : i == 1 ? PAIRS - 1 : random_range(1, PAIRS - 2);
        reg_write(REG_CAP_ADDR, 32'(pair));
        reg_expect(REG_CAP_DATA, kept_pairs[0][pair], '1, $sformatf("reference of pair %0d at the fixed point", pair));
        reg_write(REG_CAP_ADDR, 32'(pair) | 32'h1_0000);
        reg_expect(REG_CAP_DATA, kept_pairs[1][pair], '1, $sformatf("loopback of pair %0d at the fixed point", pair));
      end
      reg_write(REG_LMS_EVENTS, 32'h1);
    endtask

    // A capture armed with LMS_CTRL and CAP_DELAY still at their reset values: zone 0, no pass,
    // so the entry comes back unchanged, and the pairs are taken with no delay
    task automatic lms_no_pass();
      Burst b;
      Expect captured;
      int entry[6];
      int variant;
      int pair;
      logic [31:0] ref_value;
      logic [31:0] loop_value;
      reg_expect(REG_LMS_CTRL, 32'h0, '1, "LMS_CTRL after reset");
      reg_expect(REG_CAP_DELAY, 32'h0, '1, "CAP_DELAY after reset");
      lb_path_delay = 5;
      lb_matrix = '{15892, 655, -492, 16712};
      lb_offset = '{37, -22};
      load_set(7, 7);
      entry = zone_file[3];
      zone_write(0, entry, 1);
      reg_write(REG_LMS_CMD, 32'h1);
      reg_expect(REG_LMS_STATUS, 32'h1, 32'hF, "armed with LMS_CTRL at zero");

      b = make_burst("capture with no pass", 64, 7, 0, 777, 0);
      send_and_check('{b}, core_cycle + 2500, -1, "capture with no pass");
      reg_wait(REG_LMS_EVENTS, 32'h3, 32'h1, 50, "capture with no pass");
      reg_expect(REG_LMS_STATUS, 32'h0, 32'hF, "LMS idle after a capture with no pass");
      zone_expect(0, entry, "entry after a capture with no pass");

      captured = find_expect(b.name);
      variant = (captured.start_edge & 1) == lb_parity ? 0 : 1;
      note($sformatf("capture with no pass on %s, loopback phase gives variant %0d", captured.name, variant));
      for (int i = 0; i < 8; i++) begin
        pair = i < 2 ? i : i < 4 ? PAIRS - 4 + i : random_range(2, PAIRS - 3);
        capture_pair(captured, variant, 0, pair, ref_value, loop_value);
        reg_write(REG_CAP_ADDR, 32'(pair));
        reg_expect(REG_CAP_DATA, ref_value, '1, $sformatf("reference of pair %0d with no delay", pair));
        reg_write(REG_CAP_ADDR, 32'(pair) | 32'h1_0000);
        reg_expect(REG_CAP_DATA, loop_value, '1, $sformatf("loopback of pair %0d with no delay", pair));
      end
      reg_write(REG_LMS_EVENTS, 32'h1);
      reg_expect(REG_LMS_EVENTS, 32'h0, 32'h3, "LMS_EVENTS after clearing done");
    endtask

    // ------------------------------------------------------------------------------------------

    // The testbench's chain and LMS functions against the reference model's stand-alone vectors
    task automatic check_vectors();
      string names[4];
      string zones[4];
      int vector_tables[4];
      int vector_entries[4][6];
      int h_i[];
      int h_q[];
      int length;
      int gain;
      int out_i[];
      int out_q[];
      int sym_i[];
      int sym_q[];
      int differ;
      int ref_i[];
      int ref_q[];
      int loop_i[];
      int loop_q[];
      int matrix[4];
      int offset[2];
      int result[6];
      int expected[6];
      int identity[6];
      int lms_burst;
      CoefTable t;
      names = '{"coef_a", "coef_b", "coef_sat", "coef_a1"};
      zones = '{"zone_identity", "zone_a", "zone_b", "zone_sat"};
      for (int i = 0; i < 4; i++) begin
        $readmemh({cases_dir, "/vectors/", names[i], ".hex"}, case_values);
        t = new();
        t.name = names[i];
        t.h_i = new[SET_VALUES];
        t.h_q = new[SET_VALUES];
        for (int k = 0; k < SET_VALUES; k++) begin
          t.h_i[k] = sext(case_values[k][15:0], 16);
          t.h_q[k] = sext(case_values[k][31:16], 16);
        end
        tables[next_table] = t;
        vector_tables[i] = next_table;
        next_table++;
        $readmemh({cases_dir, "/vectors/", zones[i], ".hex"}, case_values);
        for (int j = 0; j < 6; j++)
          vector_entries[i][j] = sext(case_values[j][15:0], 16);
      end

      $readmemh({cases_dir, "/vectors/lms.hex"}, case_values);
      lms_burst = int'(case_values[0]);
      for (int i = 0; i < 4; i++)
        matrix[i] = int'(case_values[1 + i][31:0]);
      offset[0] = int'(case_values[5][31:0]);
      offset[1] = int'(case_values[6][31:0]);
      for (int i = 0; i < 24; i++)
        vector_lms[i] = sext(case_values[7 + i][15:0], 16);

      for (int v = 0; v < 12; v++) begin
        $readmemh({cases_dir, "/vectors/", $sformatf("burst_%02d.hex", v)}, case_values);
        length = int'(case_values[0]);

        gain = int'(case_values[1]);
        sym_i = new[length];
        sym_q = new[length];
        for (int j = 0; j < length; j++) begin
          sym_i[j] = sext(case_values[4 + j][11:0], 12);
          sym_q[j] = sext(case_values[4 + j][23:12], 12);
        end
        model_output(sym_i, sym_q, length, vector_tables[int'(case_values[2])], gain,
                     vector_entries[int'(case_values[3])], out_i, out_q);
        differ = 0;
        for (int m = 0; m < out_i.size(); m++)
          if (out_i[m] != sext(case_values[4 + length + m][13:0], 14) ||
              out_q[m] != sext(case_values[4 + length + m][27:14], 14))
            differ++;
        if (differ > 0)
          fail($sformatf("testbench model differs from vector burst_%02d in %0d samples", v, differ));

        // pairs of the LMS vector: sample 2k + phase and its loopback
        if (v == lms_burst) begin
          identity = '{16384, 0, 0, 16384, 0, 0};
          ref_i = new[PAIRS];
          ref_q = new[PAIRS];
          loop_i = new[PAIRS];
          loop_q = new[PAIRS];
          for (int phase = 0; phase < 2; phase++) begin
            for (int k = 0; k < PAIRS; k++) begin
              ref_i[k] = out_i[2 * k + phase];
              ref_q[k] = out_q[2 * k + phase];
              loop_i[k] = distort(ref_i[k], ref_q[k], matrix[0], matrix[1], offset[0]);
              loop_q[k] = distort(ref_i[k], ref_q[k], matrix[2], matrix[3], offset[1]);
            end
            for (int pass = 0; pass < 2; pass++) begin
              lms_adapt(ref_i, ref_q, loop_i, loop_q, identity, 12, pass == 0 ? 1 : 3, result);
              for (int j = 0; j < 6; j++)
                expected[j] = vector_lms[12 * phase + 6 * pass + j];
              if (result != expected)
                fail($sformatf("testbench LMS differs from the vector for phase %0d, %0d passes: %p against %p",
                               phase, pass == 0 ? 1 : 3, result, expected));
            end
          end
        end
      end
      note("testbench model checked against the reference model's vectors");
    endtask

    task automatic test_registers();
      logic [15:0] read_only[$];
      logic [15:0] write_only[$];
      logic [15:0] unmapped[$];
      logic [15:0] staging[3];
      logic [3:0] strobes[5];
      logic [31:0] held;
      logic [31:0] value;
      Burst b;

      staging = '{REG_ZONE_M0, REG_ZONE_M1, REG_ZONE_DC};
      strobes = '{4'b0111, 4'b1110, 4'b0000, 4'b1000, 4'b0101};
      reg_expect(REG_ID, {16'h5458, 8'h01, 8'(lanes)}, '1, "ID");
      check_vectors();

      // State after reset
      reg_expect(REG_SCHED_STATUS, 32'h0, '1, "scheduler after reset");
      reg_expect(REG_SCHED_EVENTS, 32'h0, '1, "events after reset");
      expect_counters(0, 0, 0, "counters after reset");
      reg_expect(REG_COEF_STATUS, 32'(20) << 4, '1, "coefficient store after reset");
      reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after reset");
      reg_expect(REG_ZONE_STATUS, 32'h0, '1, "zones after reset");
      reg_expect(REG_LMS_STATUS, 32'h0, '1, "LMS after reset");
      reg_expect(REG_LMS_EVENTS, 32'h0, '1, "LMS events after reset");
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after reset");
      for (int z = 0; z < 20; z++)
        zone_expect(z, zone_entry[z], $sformatf("zone %0d after reset", z));

      // Read-only registers refuse writes
      read_only = '{REG_ID, REG_SCHED_STATUS, REG_LATE_COUNT, REG_INVALID_COUNT, REG_BURST_COUNT, REG_COEF_STATUS,
                    REG_COEF_VALID, REG_ZONE_STATUS, REG_ZONE_RD_M0, REG_ZONE_RD_M1, REG_ZONE_RD_DC, REG_LMS_STATUS,
                    REG_CAP_DATA};
      foreach (read_only[i]) begin
        reg_read(read_only[i], held);
        reg_write_error(read_only[i], ~held);
        reg_expect(read_only[i], held, '1, "read-only register after a refused write");
      end

      // Write-only registers read as zero
      write_only = '{REG_COEF_WRITE, REG_COEF_COMMIT, REG_ZONE_COMMIT, REG_LMS_CMD};
      foreach (write_only[i])
        reg_expect(write_only[i], 32'h0, '1, "write-only register");

      // Unmapped addresses
      unmapped = '{16'h004, 16'h0FC, 16'h118, 16'h1FC, 16'h220, 16'h2FC, 16'h324, 16'h3FC, 16'h41C, 16'h4FC,
                   16'h500, 16'h800, 16'h1000, 16'h1104, 16'h8300, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_read_error(unmapped[i]);
        reg_write_error(unmapped[i], 32'hFFFF_FFFF);
      end

      // Read-write registers and their unused bits
      for (int position = 0; position < 4; position++) begin
        reg_write(REG_COEF_DATA0 + 16'(4 * position), 32'hFFFF_FFFF);
        reg_expect(REG_COEF_DATA0 + 16'(4 * position), 32'hFFFF_FFFF);
        value = random32();
        reg_write(REG_COEF_DATA0 + 16'(4 * position), value);
        reg_expect(REG_COEF_DATA0 + 16'(4 * position), value);
      end
      reg_write(REG_ZONE_SEL, 32'hFFFF_FFF3);
      reg_expect(REG_ZONE_SEL, 32'h13);
      reg_write_error(REG_ZONE_SEL, 32'd20);
      reg_write_error(REG_ZONE_SEL, 32'd31);
      reg_expect(REG_ZONE_SEL, 32'h13, '1, "ZONE_SEL after refused writes");
      foreach (staging[i]) begin
        value = random32();
        reg_write(staging[i], value);
        reg_expect(staging[i], value);
      end
      reg_write(REG_LMS_CTRL, 32'hFFFF_FFF3);
      reg_expect(REG_LMS_CTRL, 32'h00FF_1F13);
      reg_write_error(REG_LMS_CTRL, 32'h0001_0914);
      reg_write_error(REG_LMS_CTRL, 32'h0001_0003);
      reg_write_error(REG_LMS_CTRL, 32'h0000_0903);
      reg_expect(REG_LMS_CTRL, 32'h00FF_1F13, '1, "LMS_CTRL after refused writes");
      reg_write(REG_LMS_CTRL, 32'h0001_0900);
      reg_expect(REG_LMS_CTRL, 32'h0001_0900);
      reg_write(REG_CAP_DELAY, 32'hFFFF_FFFF);
      reg_expect(REG_CAP_DELAY, 32'h3FF);
      reg_write(REG_CAP_DELAY, 32'd6);
      reg_write(REG_CAP_ADDR, 32'hFFFF_FFFF);
      reg_expect(REG_CAP_ADDR, 32'h1_03FF);
      reg_write(REG_CAP_ADDR, 32'h0);
      reg_read(REG_CAP_DATA, value);
      if (value & 32'hC000_C000)
        fail($sformatf("CAP_DATA 0x%08x has unused bits set", value));

      // Write strobes other than all four are refused
      value = random32();
      reg_write(REG_ZONE_M0, value);
      foreach (strobes[i])
        reg_write_error(REG_ZONE_M0, ~value, strobes[i]);
      reg_expect(REG_ZONE_M0, value, '1, "ZONE_M0 after partial-strobe writes");

      // TX_CTRL keeps bit 0 alone and refuses partial strobes either way
      reg_write(REG_TX_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL after writing all ones");
      foreach (strobes[i])
        reg_write_error(REG_TX_CTRL, 32'h0, strobes[i]);
      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL at 1 after partial-strobe writes");
      reg_write(REG_TX_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after writing all ones but bit 0");
      foreach (strobes[i])
        reg_write_error(REG_TX_CTRL, 32'hFFFF_FFFF, strobes[i]);
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL at 0 after partial-strobe writes");

      // Coefficient writes out of range
      reg_write_error(REG_COEF_WRITE, 32'h0000_000C);
      reg_write_error(REG_COEF_WRITE, 32'h0000_003F);
      reg_write_error(REG_COEF_COMMIT, 32'd20);
      reg_write_error(REG_COEF_COMMIT, 32'd31);
      reg_expect(REG_COEF_VALID, 32'h0, '1, "no set valid after refused commits");
      reg_expect(REG_COEF_STATUS, 32'(20) << 4, '1, "coefficient store after refused writes");

      // Late and rejected bursts set the events, which clear by writing ones
      b = make_burst("late", 2, 0, 0, 1024, 0);
      send_burst(b.desc, b.beats, core_cycle - 20, 0, null);
      wait_core(1500);
      b = make_burst("bad set", 2, 25, 0, 1024, 0);
      send_rejected(b, b.desc, core_cycle + 1500);
      expect_counters(1, 1, 0, "one late and one rejected burst");
      reg_expect(REG_SCHED_EVENTS, 32'h3, '1, "late and invalid events");
      reg_write(REG_SCHED_EVENTS, 32'h0);
      reg_expect(REG_SCHED_EVENTS, 32'h3, '1, "events after writing zeros");
      reg_write(REG_SCHED_EVENTS, 32'h1);
      reg_expect(REG_SCHED_EVENTS, 32'h2, '1, "events after clearing late");
      reg_write(REG_SCHED_EVENTS, 32'hFFFF_FFFE);
      reg_expect(REG_SCHED_EVENTS, 32'h0, '1, "events after clearing invalid");

      // LMS registers refuse writes while armed
      reg_write(REG_LMS_CTRL, 32'h0001_0900);
      reg_write(REG_LMS_CMD, 32'h1);
      reg_expect(REG_LMS_STATUS, 32'h1, 32'hF, "armed");
      reg_read_error(REG_CAP_DATA);
      reg_write_error(REG_LMS_CTRL, 32'h0001_0901);
      reg_write_error(REG_CAP_DELAY, 32'd9);
      reg_write_error(REG_LMS_CMD, 32'h1);
      reg_expect(REG_LMS_CTRL, 32'h0001_0900, '1, "LMS_CTRL while armed");
      reg_expect(REG_CAP_DELAY, 32'd6, '1, "CAP_DELAY while armed");

      // TX_CTRL refuses access while the core is in reset, and the reset clears it
      reg_write(REG_TX_CTRL, 32'h1);
      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL set before a core reset");
      fork
        pulse_resets(1, 0, 0, 4.0 * CORE_RESET_NS, 0, 0);
        begin
          wait (!core_rst_n);
          #(4.0 * apb_period);
          reg_write_error(REG_TX_CTRL, 32'h1);
          reg_read_error(REG_TX_CTRL);
          if (core_rst_n)
            fail("TX_CTRL accesses during a core reset ended after the reset");
        end
      join
      wait_core(20);
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after a core reset");

      // A core reset clears the core and locks the modem links until a modem reset
      pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
      wait_core(20);
      reg_expect(REG_SCHED_STATUS, 32'h2, '1, "link locked after a core reset");
      reg_expect(REG_LMS_STATUS, 32'h0, '1, "LMS after a core reset");
      expect_counters(0, 0, 0, "counters after a core reset");
      reg_expect(REG_SCHED_EVENTS, 32'h0, '1, "events after a core reset");
      pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
      wait_core(20);
      reg_wait(REG_SCHED_STATUS, 32'h2, 32'h0, 10, "link lock after the modem reset");
    endtask

    function automatic Burst pick_basic(int index);
      return basic[index];
    endfunction

    // An APB access in flight meets a core reset at every core_clk edge of its transfer
    task automatic sweep_apb_core_reset();
      logic [31:0] value;
      logic [31:0] id_value;
      bit slverr;
      bit completed;
      bit matched;
      real previous;
      reg_read(REG_ID, id_value);
      for (int k = seed % 2; k < 72; k += 2) begin
        previous = apb_setup_time;
        fork
          apb_transfer(0, REG_ID, 0, 0, value, slverr, completed);
          begin
            while (apb_setup_time == previous)
              @(posedge core_clk);
            wait_core(k);
            pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
          end
        join
        if (!completed)
          fail($sformatf("ID read met a core reset %0d edges in and got no response", k));
        else if (!slverr && value != id_value)
          fail($sformatf("ID read met a core reset %0d edges in and returned 0x%08x OKAY", k, value));

        // first cycle after the reset: PSLVERR while the core leaves reset, then the ID
        apb_transfer(0, REG_ID, 0, 0, value, slverr, completed);
        if (!completed || (!slverr && value != id_value))
          fail($sformatf("ID read right after a core reset: %s 0x%08x", completed ? (slverr ? "PSLVERR" : "OKAY") :
                         "no response", value));
        reg_poll(REG_ID, '1, id_value, 10, matched, value);
        if (!matched)
          fail("ID read does not recover after a core reset");
      end
    endtask

    // An APB access in flight meets an APB reset at every core_clk edge of its transfer
    task automatic sweep_apb_reset();
      logic [31:0] value;
      logic [31:0] staged;
      logic [31:0] attempt;
      logic [31:0] first;
      bit slverr;
      bit completed;
      real previous;
      staged = 32'h1234_5678;
      reg_write(REG_ZONE_M0, staged);
      for (int k = seed % 2; k < 72; k += 2) begin
        attempt = random32();
        previous = apb_setup_time;
        fork
          begin
            if (k % 4 < 2)
              apb_transfer(1, REG_ZONE_M0, attempt, 4'hF, value, slverr, completed);
            else
              apb_transfer(0, REG_ID, 0, 0, value, slverr, completed);
          end
          begin
            while (apb_setup_time == previous)
              @(posedge core_clk);
            wait_core(k);
            pulse_resets(0, 0, 1, 0, 0, APB_RESET_NS);
          end
        join

        // access in the first cycle after the reset, then once more
        apb_transfer(0, REG_ZONE_M0, 0, 0, first, slverr, completed);
        if (!completed || slverr)
          fail($sformatf("ZONE_M0 read right after an APB reset %0d edges into a transfer ended %s", k,
                         response(completed, slverr)));
        if (first != staged && !(k % 4 < 2 && first == attempt))
          fail($sformatf("ZONE_M0 reads 0x%08x after an APB reset, expected 0x%08x%s", first, staged,
                         k % 4 < 2 ? $sformatf(" or 0x%08x", attempt) : ""));
        reg_expect(REG_ZONE_M0, first, '1, "ZONE_M0 read twice after an APB reset");
        staged = first;
      end
    endtask

    // A core reset while bursts play and wait: the links stay closed until a modem reset,
    // nothing pairs wrongly afterwards, and no set is valid
    task automatic core_reset_mid_traffic();
      longint release_edge;
      longint reset_edge;
      logic [31:0] value;
      int accepted;
      Burst order[$];
      order = '{basic[3], basic[2], basic[1]};
      release_edge = core_cycle + 2500;
      foreach (order[i]) begin
        send_burst(order[i].desc, order[i].beats, release_edge, 0, expect_now(order[i], release_edge, 0));
        if (i == 1)
          beat_not_before[beat_not_before.size() - 1] = release_edge + 100;
        release_edge = burst_end(release_edge, order[i]);
      end
      reset_edge = core_cycle + 2500 + latency_guess() + random_range(5, 30) * slot + random_range(0, slot - 1);

      // inhibit set after the first release, so that the bursts after the reset show it cleared
      wait_until_cycle(reset_edge - 150);
      reg_write(REG_TX_CTRL, 32'h1);
      wait_until_cycle(reset_edge);
      pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);

      // the modem keeps offering what it has left
      accepted = desc_accepted + beats_accepted;
      wait_core(3000);
      reg_expect(REG_SCHED_STATUS, 32'h2, '1, "link locked after a core reset");
      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after a core reset");
      reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after a core reset");
      expect_counters(0, 0, 0, "counters after a core reset");
      if (modem_idle())
        fail("the modem had nothing left to offer during the link lock");
      pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
      reg_wait(REG_SCHED_STATUS, 32'h2, 32'h0, 10, "link lock after the modem reset");

      // no set valid yet
      send_rejected(basic[0], basic[0].desc, core_cycle + 1500);
      expect_counters(0, 1, 0, "burst naming set 0 after a core reset");
      reg_write(REG_SCHED_EVENTS, 32'h3);
      restore_set(0, 0);
      send_and_check('{basic[3], basic[2], basic[1], basic[0]}, core_cycle + 2500, 0, "after a core reset mid-traffic");
      expect_counters(0, 1, 4, "after a core reset mid-traffic");
    endtask

    // A modem reset while a burst plays: the rest goes out as zero symbols and the queued
    // bursts are dropped without being counted
    task automatic mdm_reset_mid_burst();
      longint release_edge;
      longint first_release;
      longint reset_edge;
      int late;
      int invalid;
      int bursts;
      int accepted;
      real released_at;
      Burst order[$];
      read_counters(late, invalid, bursts);
      order = '{basic[3], basic[2], basic[1]};
      first_release = core_cycle + 2500;
      release_edge = first_release;
      foreach (order[i]) begin
        send_burst(order[i].desc, order[i].beats, release_edge, 0, expect_now(order[i], release_edge, 0));
        release_edge = burst_end(release_edge, order[i]) + (i == 1 ? 500 : 0);
      end
      reset_edge = first_release + random_range(3, 36) * slot + random_range(0, slot - 1);
      wait_until_cycle(reset_edge);
      pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
      released_at = $realtime;

      // a descriptor offered from the first mdm_clk cycle after the reset
      accepted = desc_accepted;
      send_burst(basic[1].desc, basic[1].beats, burst_end(first_release, basic[3]) + 1500, 0,
                 expect_now(basic[1], burst_end(first_release, basic[3]) + 1500, 0));
      while (desc_accepted == accepted && $realtime - released_at < 200.0)
        @(posedge mdm_clk);
      if (desc_accepted == accepted)
        fail("descriptor offered right after a modem reset was not taken in 200 ns");
      else if ($realtime - released_at > 8 * mdm_period)
        fail($sformatf("descriptor offered right after a modem reset taken only after %0.1f ns",
                       $realtime - released_at));
      wait_bursts_done(burst_end(first_release, basic[3]) + 1500 + latency_guess() + 3000, "after a modem reset");
      expect_counters(late, invalid, bursts + 2, "after a modem reset mid-burst");

      // every bank and macro back with the modem
      send_and_check('{basic[3], basic[0], basic[2], basic[3]}, core_cycle + 2500, 0, "after a modem reset mid-burst");
    endtask

    // A modem reset at every core_clk edge of a burst's last beat and its handover to the core
    task automatic sweep_mdm_handover();
      longint release_edge;
      int late;
      int invalid;
      int bursts;
      int fresh;
      read_counters(late, invalid, bursts);
      fresh = 0;
      for (int k = seed % 2; k < 24; k += 2) begin
        release_edge = core_cycle + 1500;
        send_burst(basic[0].desc, basic[0].beats, release_edge, 0, expect_now(basic[0], release_edge, 0));
        @(posedge mdm_clk);
        wait_core(k);
        pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
        send_and_check('{basic[1]}, core_cycle + 1200, 0, $sformatf("burst after a modem reset %0d edges into a handover", k));
        fresh++;
      end
      expect_counters(late, invalid, bursts + fresh, "modem resets during handovers");
    endtask

    // A core reset at every core_clk edge of a descriptor's transfer into the core
    task automatic sweep_core_descriptor();
      longint release_edge;
      for (int k = seed % 2; k < 24; k += 2) begin
        release_edge = core_cycle + 1500;
        send_burst(basic[0].desc, basic[0].beats, release_edge, 0, null);
        @(posedge mdm_clk);
        wait_core(k);
        pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
        wait_core(30);
        pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
        restore_set(0, 0);
        send_and_check('{basic[2]}, core_cycle + 1200, 0, $sformatf("burst after a core reset %0d edges into a descriptor", k));
        expect_counters(0, 0, 1, "after a core reset during a descriptor transfer");
      end
    endtask

    // All three resets together at their minimum lengths in mid-traffic
    task automatic all_resets_together();
      longint release_edge;
      logic [31:0] value;
      bit slverr;
      bit completed;
      int accepted;
      real released_at;
      release_edge = core_cycle + 2500;
      send_burst(basic[3].desc, basic[3].beats, release_edge, 0, expect_now(basic[3], release_edge, 0));
      send_burst(basic[2].desc, basic[2].beats, burst_end(release_edge, basic[3]), 0,
                 expect_now(basic[2], burst_end(release_edge, basic[3]), 0));
      wait_until_cycle(release_edge + latency_guess() + 10 * slot + random_range(0, slot - 1));
      pulse_resets(1, 1, 1, CORE_RESET_NS, MDM_RESET_NS, APB_RESET_NS);
      released_at = $realtime;

      apb_transfer(0, REG_ID, 0, 0, value, slverr, completed);
      if (!completed || (!slverr && value[31:8] != 24'h5458_01))
        fail("ID read right after all resets");
      reg_wait(REG_ID, 32'hFFFF_FF00, 32'h5458_0100, 10, "ID after all resets");
      reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after all resets");

      // the modem was reset too, so the links open without another modem reset
      accepted = desc_accepted;
      restore_set(0, 0);
      send_burst(basic[1].desc, basic[1].beats, core_cycle + 2000, 0, expect_now(basic[1], core_cycle + 2000, 0));
      while (desc_accepted == accepted && $realtime - released_at < 1000.0)
        @(posedge mdm_clk);
      if (desc_accepted == accepted) begin
        fail("links stayed closed after all three resets together; a modem reset during the core reset did not open them");
        pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
        expect_queue.delete();
        restore_set(0, 0);
      end
      wait_bursts_done(core_cycle + 6000, "after all resets together");
      send_and_check('{basic[3], basic[0]}, core_cycle + 2500, 0, "after all resets together");
    endtask

    task automatic test_resets();
      load_case("basic");
      basic = case_bursts;

      // From the random start no set is valid, then the first bursts are exact
      reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after power-up");
      send_rejected(basic[0], basic[0].desc, core_cycle + 1500);
      expect_counters(0, 1, 0, "burst naming a set not loaded since power-up");
      reg_write(REG_SCHED_EVENTS, 32'h3);
      run_case("basic");

      sweep_apb_core_reset();
      pulse_resets(0, 1, 0, 0, MDM_RESET_NS, 0);
      restore_set(0, 0);
      sweep_apb_reset();
      core_reset_mid_traffic();
      mdm_reset_mid_burst();
      sweep_mdm_handover();
      sweep_core_descriptor();
      all_resets_together();
    endtask


  endclass

  Bench bench;

  // ------------------------------------------------------------------------------------------
  // Main

  initial begin
    logic [31:0] value;
    bit matched;
    bit slverr;
    bit completed;
    errors = 0;
    bench = new();
    latency_seen = -1;
    lanes = 8;
    slot = 24;
    core_cycle = 0;
    next_table = 0;
    apb_next_ticket = 0;
    zone_lock = 0;
    apb_serving = 0;
    apb_completion_time = -1.0;
    apb_accesses = 0;
    apb_rises = 0;
    setup_waiting = 0;
    modem_hold = 0;
    stream_gap_percent = 0;
    desc_accepted = 0;
    beats_accepted = 0;
    check_enable = 0;
    current = null;
    lms_variant = 0;
    probe_pending = 0;
    lb_path_delay = 6;
    lb_matrix = '{16384, 0, 0, 16384};
    lb_offset = '{0, 0};
    lb_parity = 0;
    for (int i = 0; i < 21; i++)
      slot_table[i] = -1;
    bench.store_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    core_period = 0.7143;
    if ($value$plusargs("period_ns=%f", core_period))
      note($sformatf("core_clk period %0.4f ns", core_period));
    mdm_period = 2.8572;
    apb_period = 10.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4)
      void'(random32());
    time_base = random32();
    if (test_name == "offsets")
      time_base = 32'hFFFF_FFFF - 32'd60000;
    net_time = time_base;

    // Ports idle, resets asserted from the first picosecond
    core_rst_n = 1;
    mdm_rst_n = 1;
    apb_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    sym_tvalid = 0;
    sym_tlast = 0;
    sym_tdata = 0;
    desc_valid = 0;
    desc_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    lb_i = 0;
    lb_q = 0;
    lb_valid = 0;
    fork
      run_clock(core_clk, core_period, 0.1 + 0.001 * random_range(0, 700), core_toggle_last);
      run_clock(mdm_clk, mdm_period, 0.1 + 0.001 * random_range(0, 2800), mdm_toggle_last);
      run_clock(apb_clk, apb_period, 0.1 + 0.001 * random_range(0, 9900), apb_toggle_last);
    join_none
    #0.001;
    core_rst_n = 0;
    mdm_rst_n = 0;
    apb_rst_n = 0;

    // Power-up: the modem leaves reset after the core, so the links open
    fork
      begin
        #(CORE_RESET_NS);
        bench.step_off_edges();
        core_rst_n = 1;
      end
      begin
        #(APB_RESET_NS);
        bench.step_off_edges();
        apb_rst_n = 1;
      end
      begin
        #(CORE_RESET_NS + 20.0);
        bench.step_off_edges();
        mdm_rst_n = 1;
      end
    join
    bench.wait_core(4);
    check_enable = 1;

    // First access after the resets: PSLVERR while the core finishes its reset, then the ID
    matched = 0;
    for (int i = 0; i < 20 && !matched; i++) begin
      bench.apb_transfer(0, REG_ID, 0, 0, value, slverr, completed);
      if (completed && !slverr && value[31:8] != 24'h5458_01)
        fail($sformatf("ID read after power-up returned 0x%08x OKAY", value));
      matched = completed && !slverr;
    end
    if (!matched)
      $fatal(1, "BENCH FAIL: ID register reads 0x%08x", value);
    lanes = int'(value[7:0]);
    if (lanes != 4 && lanes != 8 && lanes != 12)
      fail($sformatf("ID gives %0d lanes", lanes));
    slot = slot_cycles(lanes);
    note($sformatf("test %s, seed %0d, %0d lanes", test_name, seed, lanes));
    bench.load_common();

    case (test_name)
      "workload": bench.test_workload();
      "offsets": bench.test_offsets();
      "resets": bench.test_resets();
      "coefset": bench.test_coefset();
      "zones": bench.test_zones();
      "late_invalid": bench.test_late_invalid();
      "lms": bench.test_lms();
      "longshort": bench.test_longshort();
      "saturation": bench.test_saturation();
      "registers": bench.test_registers();
      "counters": bench.test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_core(50);
    if (current != null || expect_queue.size() > 0)
      fail("bursts still expected at the end of the run");
    errors += protocol_errors;
    note($sformatf("%0d core_clk cycles, %0d APB accesses, %0d descriptors, %0d beats", core_cycle, apb_accesses,
                   desc_accepted, beats_accepted));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
    $fatal(1, "BENCH FAIL");
  end

  txf_tb_protocol protocol (
    .mdm_clk(mdm_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .mdm_rst_n(mdm_rst_n),
    .apb_rst_n(apb_rst_n),
    .sym_tvalid(sym_tvalid),
    .sym_tready(sym_tready),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .enable(check_enable),
    .errors(protocol_errors)
  );

endmodule
