// LMS engine: capture, adaptation, staging entry and registers 0x400 to 0x4FF.
//
// An arm waits for the next burst of the zone, captures 1,024 reference and
// loopback pairs into the four capture macros, runs the delayed LMS over them
// for the programmed number of passes and hands the result to the corrector
// through the LMS staging entry. The capture path and the adaptation datapath
// sit behind clock gates that open only while they work and during reset.
module txf_lms
  import txf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,

  // DAC samples from the corrector, aligned with the port
  input  logic [13:0] cr_i,
  input  logic [13:0] cr_q,
  input  logic        cr_burst,
  input  logic        cr_first,
  input  logic [4:0]  cr_zone,

  // loopback port
  input  logic [13:0] lb_i,
  input  logic [13:0] lb_q,
  input  logic        lb_valid,

  // register slave, 0x400 to 0x4FF
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  // corrector
  output logic        lms_copy_req,
  output logic [4:0]  lms_copy_zone,
  output logic [95:0] lms_copy_entry,
  input  logic        lms_copy_ack,
  output logic [4:0]  lms_rd_zone,
  input  logic [95:0] lms_rd_entry
);

  localparam logic [11:0] ADDR_CTRL   = 12'h400;
  localparam logic [11:0] ADDR_DELAY  = 12'h404;
  localparam logic [11:0] ADDR_CMD    = 12'h408;
  localparam logic [11:0] ADDR_STATUS = 12'h40C;
  localparam logic [11:0] ADDR_EVENTS = 12'h410;
  localparam logic [11:0] ADDR_CAP    = 12'h414;
  localparam logic [11:0] ADDR_DATA   = 12'h418;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    ARMED = 3'd1,
    CAPT  = 3'd2,
    ADAPT = 3'd3,
    COPY  = 3'd4
  } state_t;

  // Loopback port registers
  logic        lb_valid_q;
  logic [13:0] lb_i_q;
  logic [13:0] lb_q_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lb_valid_q <= 1'b0;
      lb_i_q <= '0;
      lb_q_q <= '0;
    end else begin
      lb_valid_q <= lb_valid;
      lb_i_q <= lb_i;
      lb_q_q <= lb_q;
    end
  end

  // Control registers and state
  state_t      state;
  logic [4:0]  ctrl_zone;
  logic [4:0]  ctrl_shift;
  logic [7:0]  ctrl_passes;
  logic [9:0]  cap_delay;
  logic        ev_done;
  logic        ev_failed;
  logic [9:0]  cap_pair;
  logic        cap_loop;
  logic        busy;
  logic        adapt_start;

  always_comb begin
    busy = (state != IDLE);
    lms_copy_zone = ctrl_zone;
    lms_rd_zone = ctrl_zone;
  end

  logic        wr;
  logic        arm;
  logic [31:0] rdata_next;
  logic        err_next;
  logic        data_read;
  logic        readback;

  // Clock gates
  logic cap_gclk;
  logic adapt_gclk;

  txf_clock_gate u_cg_capture (
    .clk     (core_clk),
    .en      (rst | (state == ARMED) | (state == CAPT)),
    .test_en (scan_en),
    .gclk    (cap_gclk)
  );

  txf_clock_gate u_cg_adapt (
    .clk     (core_clk),
    .en      (rst | (state == ADAPT)),
    .test_en (scan_en),
    .gclk    (adapt_gclk)
  );

  // Capture
  logic        cap_trig;
  logic        cap_done;
  logic        cap_fail;
  logic        ref_wr;
  logic [8:0]  ref_widx;
  logic [63:0] ref_word;
  logic        lb_wr;
  logic [8:0]  lb_widx;
  logic [63:0] lb_word;

  txf_lms_capture u_capture (
    .core_clk  (core_clk),
    .gclk      (cap_gclk),
    .rst       (rst),
    .armed     (state == ARMED),
    .capturing (state == CAPT),
    .zone      (ctrl_zone),
    .delay     (cap_delay),
    .cr_i      (cr_i),
    .cr_q      (cr_q),
    .cr_burst  (cr_burst),
    .cr_first  (cr_first),
    .cr_zone   (cr_zone),
    .lb_valid  (lb_valid_q),
    .lb_i      (lb_i_q),
    .lb_q      (lb_q_q),
    .trig      (cap_trig),
    .done      (cap_done),
    .fail      (cap_fail),
    .ref_wr    (ref_wr),
    .ref_widx  (ref_widx),
    .ref_word  (ref_word),
    .lb_wr     (lb_wr),
    .lb_widx   (lb_widx),
    .lb_word   (lb_word)
  );

  // Adaptation
  logic        adapt_finished;
  logic [95:0] adapt_result;
  logic        rd_req;
  logic [8:0]  rd_word;
  logic [3:0][63:0] ram_rdata;

  txf_lms_adapt u_adapt (
    .clk         (adapt_gclk),
    .rst         (rst),
    .start       (adapt_start),
    .shift       (ctrl_shift),
    .passes      (ctrl_passes),
    .start_entry (lms_rd_entry),
    .finished    (adapt_finished),
    .result      (adapt_result),
    .rd_req      (rd_req),
    .rd_word     (rd_word),
    .ref_rdata0  (ram_rdata[0]),
    .ref_rdata1  (ram_rdata[1]),
    .lb_rdata0   (ram_rdata[2]),
    .lb_rdata1   (ram_rdata[3])
  );

  // Capture macros: reference in 0 and 1, loopback in 2 and 3
  logic [3:0] ram_ce;
  logic       ref_we;
  logic       lb_we;
  logic [7:0] ref_addr;
  logic [7:0] lb_addr;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ram_ce <= '0;
      ref_we <= 1'b0;
      lb_we <= 1'b0;
      ref_addr <= '0;
      lb_addr <= '0;
    end else begin
      ram_ce <= '0;
      ref_we <= 1'b0;
      lb_we <= 1'b0;
      if (ref_wr) begin
        ram_ce[{1'b0, ref_widx[8]}] <= 1'b1;
        ref_we <= 1'b1;
        ref_addr <= ref_widx[7:0];
      end else if (rd_req && state == ADAPT) begin
        ram_ce[{1'b0, rd_word[8]}] <= 1'b1;
        ref_addr <= rd_word[7:0];
      end else if (readback && !cap_loop) begin
        ram_ce[{1'b0, cap_pair[9]}] <= 1'b1;
        ref_addr <= cap_pair[8:1];
      end
      if (lb_wr) begin
        ram_ce[{1'b1, lb_widx[8]}] <= 1'b1;
        lb_we <= 1'b1;
        lb_addr <= lb_widx[7:0];
      end else if (rd_req && state == ADAPT) begin
        ram_ce[{1'b1, rd_word[8]}] <= 1'b1;
        lb_addr <= rd_word[7:0];
      end else if (readback && cap_loop) begin
        ram_ce[{1'b1, cap_pair[9]}] <= 1'b1;
        lb_addr <= cap_pair[8:1];
      end
    end
  end

  txf_sram_256x64 u_ram_ref0 (
    .clk     (core_clk),
    .ce      (ram_ce[0]),
    .we      (ref_we),
    .addr    (ref_addr),
    .wdata   (ref_word),
    .rdata   (ram_rdata[0]),
    .test_en (scan_en)
  );

  txf_sram_256x64 u_ram_ref1 (
    .clk     (core_clk),
    .ce      (ram_ce[1]),
    .we      (ref_we),
    .addr    (ref_addr),
    .wdata   (ref_word),
    .rdata   (ram_rdata[1]),
    .test_en (scan_en)
  );

  txf_sram_256x64 u_ram_lb0 (
    .clk     (core_clk),
    .ce      (ram_ce[2]),
    .we      (lb_we),
    .addr    (lb_addr),
    .wdata   (lb_word),
    .rdata   (ram_rdata[2]),
    .test_en (scan_en)
  );

  txf_sram_256x64 u_ram_lb1 (
    .clk     (core_clk),
    .ce      (ram_ce[3]),
    .we      (lb_we),
    .addr    (lb_addr),
    .wdata   (lb_word),
    .rdata   (ram_rdata[3]),
    .test_en (scan_en)
  );

  // Sequence
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= IDLE;
      adapt_start <= 1'b0;
      lms_copy_req <= 1'b0;
      lms_copy_entry <= '0;
    end else begin
      adapt_start <= 1'b0;
      case (state)
        ARMED: begin
          if (cap_trig) begin
            state <= CAPT;
          end
        end
        CAPT: begin
          if (cap_fail) begin
            state <= IDLE;
          end else if (cap_done) begin
            state <= ADAPT;
            adapt_start <= 1'b1;
          end
        end
        ADAPT: begin
          if (adapt_finished && !adapt_start) begin
            state <= COPY;
            lms_copy_req <= 1'b1;
            lms_copy_entry <= adapt_result;
          end
        end
        COPY: begin
          if (lms_copy_ack) begin
            state <= IDLE;
            lms_copy_req <= 1'b0;
          end
        end
        default: begin
          if (arm) begin
            state <= ARMED;
          end
        end
      endcase
    end
  end

  // Register slave
  always_comb begin
    wr = rb_req & rb_write;
    rdata_next = '0;
    err_next = 1'b0;
    case (rb_addr)
      ADDR_CTRL: begin
        rdata_next = {8'd0, ctrl_passes, 3'd0, ctrl_shift, 3'd0, ctrl_zone};
        err_next = rb_write & (busy | (rb_wdata[4:0] >= 5'(NUM_ZONES)) | (rb_wdata[12:8] == 5'd0) | (rb_wdata[23:16] == 8'd0));
      end
      ADDR_DELAY: begin
        rdata_next = {22'd0, cap_delay};
        err_next = rb_write & busy;
      end
      ADDR_CMD: begin
        err_next = rb_write & busy;
      end
      ADDR_STATUS: begin
        rdata_next = {28'd0, state == COPY, state == ADAPT, state == CAPT, state == ARMED};
        err_next = rb_write;
      end
      ADDR_EVENTS: begin
        rdata_next = {30'd0, ev_failed, ev_done};
      end
      ADDR_CAP: begin
        rdata_next = {15'd0, cap_loop, 6'd0, cap_pair};
      end
      ADDR_DATA: begin
        err_next = rb_write | busy;
      end
      default: begin
        err_next = 1'b1;
      end
    endcase
    arm = wr & ~err_next & (rb_addr == ADDR_CMD) & rb_wdata[0];
    data_read = rb_req & ~rb_write & ~err_next & (rb_addr == ADDR_DATA);
  end

  // CAP_DATA reads the macro and answers two cycles later
  logic [1:0]  read_pipe;
  logic [63:0] read_word;
  logic [27:0] read_sample;

  always_comb begin
    readback = data_read;
    read_word = ram_rdata[{cap_loop, cap_pair[9]}];
    read_sample = cap_pair[0] ? read_word[59:32] : read_word[27:0];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctrl_zone <= '0;
      ctrl_shift <= '0;
      ctrl_passes <= '0;
      cap_delay <= '0;
      ev_done <= 1'b0;
      ev_failed <= 1'b0;
      cap_pair <= '0;
      cap_loop <= 1'b0;
      read_pipe <= '0;
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      rb_err <= 1'b0;
    end else begin
      if (wr && !err_next && rb_addr == ADDR_CTRL) begin
        ctrl_zone <= rb_wdata[4:0];
        ctrl_shift <= rb_wdata[12:8];
        ctrl_passes <= rb_wdata[23:16];
      end
      if (wr && !err_next && rb_addr == ADDR_DELAY) begin
        cap_delay <= rb_wdata[9:0];
      end
      if (wr && rb_addr == ADDR_CAP) begin
        cap_pair <= rb_wdata[9:0];
        cap_loop <= rb_wdata[16];
      end

      // events: a new event wins over its clear
      if (state == COPY && lms_copy_ack) begin
        ev_done <= 1'b1;
      end else if (wr && rb_addr == ADDR_EVENTS && rb_wdata[0]) begin
        ev_done <= 1'b0;
      end
      if (state == CAPT && cap_fail) begin
        ev_failed <= 1'b1;
      end else if (wr && rb_addr == ADDR_EVENTS && rb_wdata[1]) begin
        ev_failed <= 1'b0;
      end

      read_pipe <= {read_pipe[0], data_read};
      if (data_read) begin
        rb_ack <= 1'b0;
        rb_rdata <= '0;
        rb_err <= 1'b0;
      end else if (read_pipe[1]) begin
        rb_ack <= 1'b1;
        rb_rdata <= {2'd0, read_sample[27:14], 2'd0, read_sample[13:0]};
        rb_err <= 1'b0;
      end else begin
        rb_ack <= rb_req;
        rb_rdata <= (rb_req && !rb_write) ? rdata_next : 32'd0;
        rb_err <= rb_req & err_next;
      end
    end
  end

endmodule
