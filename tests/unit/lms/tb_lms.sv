// Unit testbench of txf_lms, playing one case of lms_ref.py (+case=DIR).
//
// The case gives the DAC samples and the loopback of every cycle, and the
// expected capture pairs, the weights of every adaptation sample and the
// entry that the engine must copy. The testbench models the corrector's side
// of the interface, checks every weight set in the operand register against
// the reference, reads back the whole capture and checks the register map.
`timescale 1ns / 1ps

module tb_lms;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_TRACE = 8192;
  localparam int ACK_DELAY = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [13:0] cr_i = '0;
  logic [13:0] cr_q = '0;
  logic        cr_burst = 1'b0;
  logic        cr_first = 1'b0;
  logic [4:0]  cr_zone = '0;
  logic [13:0] lb_i = '0;
  logic [13:0] lb_q = '0;
  logic        lb_valid = 1'b0;
  logic        rb_req = 1'b0;
  logic        rb_write = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        rb_err;
  logic        lms_copy_req;
  logic [4:0]  lms_copy_zone;
  logic [95:0] lms_copy_entry;
  logic        lms_copy_ack = 1'b0;
  logic [4:0]  lms_rd_zone;
  logic [95:0] lms_rd_entry = '0;

  txf_lms dut (
    .core_clk       (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cr_i           (cr_i),
    .cr_q           (cr_q),
    .cr_burst       (cr_burst),
    .cr_first       (cr_first),
    .cr_zone        (cr_zone),
    .lb_i           (lb_i),
    .lb_q           (lb_q),
    .lb_valid       (lb_valid),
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
    .lms_rd_entry   (lms_rd_entry)
  );

  always #0.357 clk = ~clk;

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("ERROR @%0t: %s", $time, msg);
    end
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------
  string       case_dir;
  logic [63:0] stim [MAX_CYCLES];
  logic [31:0] params [32];
  logic [31:0] pairs [2048];
  logic [159:0] trace [MAX_TRACE];
  int          n_cycles;
  int          arm_cycle;
  logic [31:0] ctrl;
  logic [9:0]  delta;
  int          outcome;
  int          n_trace;
  int          c0;
  logic [95:0] start_entry;
  logic [95:0] result_entry;
  logic [4:0]  zone;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TEST FAIL: no +case=DIR");
      $finish;
    end
    params[5] = '0;
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/stim.hex"}, stim);
    n_cycles = params[0];
    arm_cycle = params[1];
    ctrl = params[2];
    delta = params[3][9:0];
    outcome = params[4];
    n_trace = params[5];
    c0 = params[6];
    for (int k = 0; k < 6; k++) begin
      start_entry[16*k +: 16] = params[7 + k][15:0];
      result_entry[16*k +: 16] = params[13 + k][15:0];
    end
    zone = ctrl[4:0];
    if (outcome == 1) begin
      $readmemh({case_dir, "/pairs.hex"}, pairs);
      $readmemh({case_dir, "/trace.hex"}, trace, 0, n_trace - 1);
    end
  end

  // ------------------------------------------------------------------
  // Stimulus: DAC sample and loopback pins of timeline cycle n
  // ------------------------------------------------------------------
  int  cyc = -1;
  logic run = 1'b0;

  always @(posedge clk) begin
    if (run) begin
      cyc <= cyc + 1;
    end
  end

  always @(negedge clk) begin
    if (run && cyc >= 0 && cyc < n_cycles) begin
      cr_i <= stim[cyc][13:0];
      cr_q <= stim[cyc][27:14];
      cr_burst <= stim[cyc][28];
      cr_first <= stim[cyc][29];
      cr_zone <= stim[cyc][34:30];
      lb_i <= stim[cyc][48:35];
      lb_q <= stim[cyc][62:49];
      lb_valid <= stim[cyc][63];
    end else begin
      cr_i <= '0;
      cr_q <= '0;
      cr_burst <= 1'b0;
      cr_first <= 1'b0;
      cr_zone <= '0;
      lb_i <= 14'($urandom_range(0, 16383));
      lb_q <= 14'($urandom_range(0, 16383));
      lb_valid <= ~lb_valid;
    end
  end

  // ------------------------------------------------------------------
  // Corrector side
  // ------------------------------------------------------------------
  int          copies = 0;
  int          ack_wait = 0;
  logic        ack_sent = 1'b0;
  logic [95:0] copied_entry;
  logic [4:0]  copied_zone;
  logic        req_q = 1'b0;

  always @(posedge clk) begin
    req_q <= lms_copy_req;
    lms_rd_entry <= (lms_rd_zone == zone) ? start_entry : {$urandom(), $urandom(), $urandom()};
    if (lms_copy_req && !req_q) begin
      copied_entry <= lms_copy_entry;
      copied_zone <= lms_copy_zone;
      $display("copy requested %0d cycles after C0", cyc - c0);
    end
    if (lms_copy_req && req_q && lms_copy_entry !== copied_entry) begin
      fail("staging entry changed while pending");
    end
    if (rst) begin
      lms_copy_ack <= 1'b0;
      ack_sent <= 1'b0;
      ack_wait <= 0;
    end else if (lms_copy_ack) begin
      lms_copy_ack <= 1'b0;
    end else if (lms_copy_req && ack_sent) begin
      fail("request held after its ack");
    end else if (lms_copy_req) begin
      if (lms_copy_zone !== zone) begin
        fail("copy to another zone");
      end
      if (ack_wait == ACK_DELAY) begin
        lms_copy_ack <= 1'b1;
        ack_sent <= 1'b1;
        copies++;
      end else begin
        ack_wait <= ack_wait + 1;
      end
    end else begin
      ack_sent <= 1'b0;
      ack_wait <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Weights used by every adaptation sample
  // ------------------------------------------------------------------
  int trace_idx = 0;

  function automatic logic [25:0] sext24(input logic [23:0] v);
    return {{2{v[23]}}, v};
  endfunction

  always @(posedge clk) begin
    logic [159:0] got;
    if (!rst && dut.u_adapt.op_valid) begin
      got = {4'd0, dut.u_adapt.op_b_q, dut.u_adapt.op_b_i, sext24(dut.u_adapt.op_w11), sext24(dut.u_adapt.op_w10),
             sext24(dut.u_adapt.op_w01), sext24(dut.u_adapt.op_w00)};
      if (trace_idx >= n_trace) begin
        fail("more adaptation samples than expected");
      end else if (got !== trace[trace_idx]) begin
        fail($sformatf("weights of sample %0d: %h, expected %h", trace_idx, got, trace[trace_idx]));
      end
      trace_idx++;
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------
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
    if (err !== exp_err || rdata !== 32'd0) begin
      fail($sformatf("write %h: err %b data %h, expected err %b", addr, err, rdata, exp_err));
    end
  endtask

  task automatic rd(input logic [11:0] addr, input logic [31:0] exp_data, input logic exp_err);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (err !== exp_err || rdata !== exp_data) begin
      fail($sformatf("read %h: %h err %b, expected %h err %b", addr, rdata, err, exp_data, exp_err));
    end
  endtask

  task automatic rd_value(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("read %h ended with PSLVERR", addr));
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  logic [31:0] value;
  int          polls;
  logic        saw_capturing;
  logic        saw_adapting;
  logic        saw_copy;

  initial begin : main
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    $display("case %s: delta %0d, ctrl %h, expected outcome %0d", case_dir, delta, ctrl, outcome);

    // reset values and the register map
    rd(12'h400, 32'd0, 1'b0);
    rd(12'h404, 32'd0, 1'b0);
    rd(12'h408, 32'd0, 1'b0);
    rd(12'h40C, 32'd0, 1'b0);
    rd(12'h410, 32'd0, 1'b0);
    rd(12'h414, 32'd0, 1'b0);
    wr(12'h400, 32'h0001_0114, 1'b1);
    wr(12'h400, 32'h0001_0113, 1'b0);
    wr(12'h400, 32'h0001_0013, 1'b1);
    wr(12'h400, 32'h0000_0113, 1'b1);
    rd(12'h400, 32'h0001_0113, 1'b0);
    wr(12'h400, 32'hFFFF_FFFF, 1'b1);
    wr(12'h400, 32'hFF7F_1FF3, 1'b0);
    rd(12'h400, 32'h007F_1F13, 1'b0);
    wr(12'h404, 32'hFFFF_FFFF, 1'b0);
    rd(12'h404, 32'h0000_03FF, 1'b0);
    wr(12'h408, 32'h0000_0000, 1'b0);
    rd(12'h40C, 32'd0, 1'b0);
    wr(12'h40C, 32'd0, 1'b1);
    wr(12'h418, 32'd0, 1'b1);
    wr(12'h410, 32'h3, 1'b0);
    wr(12'h414, 32'hFFFF_FFFF, 1'b0);
    rd(12'h414, 32'h0001_03FF, 1'b0);
    rd(12'h41C, 32'd0, 1'b1);
    wr(12'h41C, 32'd0, 1'b1);
    rd(12'h4FC, 32'd0, 1'b1);
    rd(12'h480, 32'd0, 1'b1);

    // programme the case and play its timeline
    wr(12'h400, ctrl, 1'b0);
    wr(12'h404, 32'(delta), 1'b0);
    @(posedge clk);
    run = 1'b1;
    @(negedge clk);
    while (cyc < arm_cycle) begin
      @(negedge clk);
    end
    wr(12'h408, 32'hFFFF_FFFF, 1'b0);
    rd(12'h40C, 32'h1, 1'b0);

    // refused while busy
    wr(12'h400, ctrl, 1'b1);
    wr(12'h404, 32'd1, 1'b1);
    wr(12'h408, 32'd1, 1'b1);
    rd(12'h418, 32'd0, 1'b1);
    rd(12'h400, ctrl & 32'h00FF_1F1F, 1'b0);
    rd(12'h404, 32'(delta), 1'b0);

    // follow the status through the run
    saw_capturing = 1'b0;
    saw_adapting = 1'b0;
    saw_copy = 1'b0;
    polls = 0;
    do begin
      rd_value(12'h40C, value);
      saw_capturing |= value[1];
      saw_adapting |= value[2];
      if (value[3]) begin
        saw_copy = 1'b1;
        rd_value(12'h410, value);
        if (value != 0 && copies == 0) begin
          fail("an event before the copy applied");
        end
        value = 32'd8;
      end
      polls++;
    end while ((value != 0 || cyc < c0) && polls < 20000);
    if (value != 0) begin
      fail("engine still busy");
    end
    if (!saw_capturing) begin
      fail("never seen capturing");
    end
    if (outcome == 1 && (!saw_adapting || !saw_copy)) begin
      fail("adaptation or copy not seen");
    end
    if (outcome != 1 && (saw_adapting || saw_copy)) begin
      fail("a failed capture seen adapting or copying");
    end

    // outcome
    rd(12'h410, 32'(outcome), 1'b0);
    if (outcome == 1) begin
      if (copies != 1) begin
        fail($sformatf("%0d copies", copies));
      end
      if (copied_entry !== result_entry) begin
        fail($sformatf("copied entry %h, expected %h", copied_entry, result_entry));
      end
      if (trace_idx != n_trace) begin
        fail($sformatf("%0d adaptation samples, expected %0d", trace_idx, n_trace));
      end
    end else begin
      if (copies != 0 || trace_idx != 0) begin
        fail("a failed capture adapted or copied");
      end
    end
    wr(12'h410, 32'h1, 1'b0);
    rd(12'h410, 32'(outcome & 2), 1'b0);
    wr(12'h410, 32'h2, 1'b0);
    rd(12'h410, 32'd0, 1'b0);

    // capture readback
    if (outcome == 1) begin
      for (int k = 0; k < 2048; k++) begin
        int pair;
        pair = (k * 37 + 11) % 2048;
        wr(12'h414, {15'd0, pair >= 1024, 6'd0, 10'(pair)}, 1'b0);
        rd(12'h418, pairs[pair], 1'b0);
      end
    end

    while (cyc < n_cycles) begin
      @(negedge clk);
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
