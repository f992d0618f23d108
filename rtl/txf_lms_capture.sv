// LMS capture: 1,024 reference and loopback pairs into the capture macros.
//
// The trigger is the first sample at the DAC of a burst of the armed zone
// (cycle C0). The loopback is taken on the first 1,024 cycles at or after
// C0 + delay in which lb_valid is high at the pins, and the reference of each
// pair is the DAC sample delay cycles earlier. Because lb_valid alternates,
// the references are every second cycle from C0 or C0 + 1, chosen from the
// lb_valid phase at C0, so they are written as they come and no delay line is
// needed. Two samples fill one 64-bit word, which is written to the macro in
// the next cycle.
module txf_lms_capture (
  input  logic        core_clk,
  input  logic        gclk,
  input  logic        rst,

  // control
  input  logic        armed,
  input  logic        capturing,
  input  logic [4:0]  zone,
  input  logic [9:0]  delay,

  // DAC samples and the registered loopback port
  input  logic [13:0] cr_i,
  input  logic [13:0] cr_q,
  input  logic        cr_burst,
  input  logic        cr_first,
  input  logic [4:0]  cr_zone,
  input  logic        lb_valid,
  input  logic [13:0] lb_i,
  input  logic [13:0] lb_q,

  // status
  output logic        trig,
  output logic        done,
  output logic        fail,

  // word writes, the word follows its request by one cycle
  output logic        ref_wr,
  output logic [8:0]  ref_widx,
  output logic [63:0] ref_word,
  output logic        lb_wr,
  output logic [8:0]  lb_widx,
  output logic [63:0] lb_word
);

  localparam logic [10:0] PAIRS = 11'd1024;

  logic [10:0] ref_cnt;
  logic [10:0] lb_cnt;
  logic        ref_due;
  logic [9:0]  wait_cnt;
  logic        ref_now;
  logic        ref_take;
  logic        lb_take;
  logic        burst_over;

  // The registered lb_valid at C0 is the pin value of cycle C0 - 1, so the
  // pins are high in cycle C0 + delay when it is low and delay is even.
  always_comb begin
    trig = armed & cr_burst & cr_first & (cr_zone == zone);
    ref_now = ~lb_valid ^ delay[0];
    ref_take = (trig & ref_now) | (capturing & ref_due & (ref_cnt != PAIRS));
    lb_take = capturing & (wait_cnt == 10'd0) & lb_valid & (lb_cnt != PAIRS);
    fail = capturing & ref_take & (burst_over | cr_first | ~cr_burst);
    done = capturing & (ref_cnt == PAIRS) & (lb_cnt == PAIRS);
    ref_wr = ref_take & ref_cnt[0];
    ref_widx = ref_cnt[9:1];
    lb_wr = lb_take & lb_cnt[0];
    lb_widx = lb_cnt[9:1];
  end

  // Counters
  // The registered loopback of cycle n was at the pins in cycle n - 1, so
  // its window opens delay + 1 cycles after C0.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ref_cnt <= '0;
      lb_cnt <= '0;
      ref_due <= 1'b0;
      wait_cnt <= '0;
    end else if (capturing) begin
      ref_cnt <= ref_cnt + 11'(ref_take);
      lb_cnt <= lb_cnt + 11'(lb_take);
      ref_due <= ~ref_due;
      if (wait_cnt != 10'd0) begin
        wait_cnt <= wait_cnt - 10'd1;
      end
    end else begin
      ref_cnt <= 11'(ref_take);
      lb_cnt <= '0;
      ref_due <= ~ref_now;
      wait_cnt <= delay;
    end
  end

  // End of the trigger burst
  // dac_burst stays high into a back-to-back burst, so the capture also ends at
  // the next burst's first sample. References come every second cycle, and the
  // flag holds a boundary that falls between two of them.
  always_ff @(posedge core_clk) begin
    if (rst || !capturing) begin
      burst_over <= 1'b0;
    end else if (cr_first || !cr_burst) begin
      burst_over <= 1'b1;
    end
  end

  // Word assembly, behind the capture clock gate
  logic [27:0] ref_hold;
  logic [27:0] lb_hold;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ref_hold <= '0;
      ref_word <= '0;
      lb_hold <= '0;
      lb_word <= '0;
    end else begin
      if (ref_take && !ref_cnt[0]) begin
        ref_hold <= {cr_q, cr_i};
      end
      if (ref_wr) begin
        ref_word <= {4'd0, cr_q, cr_i, 4'd0, ref_hold};
      end
      if (lb_take && !lb_cnt[0]) begin
        lb_hold <= {lb_q, lb_i};
      end
      if (lb_wr) begin
        lb_word <= {4'd0, lb_q, lb_i, 4'd0, lb_hold};
      end
    end
  end

endmodule
