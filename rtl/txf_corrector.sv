// I/Q corrector, zone table and DAC port registers. LAT_CR = 6 cycles.
//
// Every sample is registered twice, looks up the entry of its zone in the
// flip-flop table and then passes two carry-save matrix rows of three stages
// each, the last of which adds the offset, saturates to 14 bits and is the DAC
// port register. APB and the LMS engine each hold a staging entry, and one
// arbiter copies a pending entry into the table in a cycle in which the sample
// about to look it up is not a later sample of a burst of that zone.
module txf_corrector
  import txf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,

  // resampler output
  input  logic        rs_valid,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  input  logic        rs_burst,
  input  logic        rs_first,
  input  logic [4:0]  rs_zone,

  // register slave, 0x300 to 0x3FF
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  // LMS engine
  input  logic        lms_copy_req,
  input  logic [4:0]  lms_copy_zone,
  input  logic [95:0] lms_copy_entry,
  output logic        lms_copy_ack,
  input  logic [4:0]  lms_rd_zone,
  output logic [95:0] lms_rd_entry,

  // DAC port
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_burst,

  // DAC samples to the LMS engine
  output logic [13:0] cr_i,
  output logic [13:0] cr_q,
  output logic        cr_burst,
  output logic        cr_first,
  output logic [4:0]  cr_zone
);

  localparam logic [95:0] IDENTITY = {16'sd0, 16'sd0, 16'sd16384, 16'sd0, 16'sd0, 16'sd16384};

  localparam logic [11:0] ADDR_SEL    = 12'h300;
  localparam logic [11:0] ADDR_M0     = 12'h304;
  localparam logic [11:0] ADDR_M1     = 12'h308;
  localparam logic [11:0] ADDR_DC     = 12'h30C;
  localparam logic [11:0] ADDR_COMMIT = 12'h310;
  localparam logic [11:0] ADDR_STATUS = 12'h314;
  localparam logic [11:0] ADDR_RD_M0  = 12'h318;
  localparam logic [11:0] ADDR_RD_M1  = 12'h31C;
  localparam logic [11:0] ADDR_RD_DC  = 12'h320;

  // Input and decision registers
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic        a_burst;
  logic        a_later;
  logic        a_first;
  logic [4:0]  a_zone;
  logic [15:0] b_i;
  logic [15:0] b_q;
  logic        b_burst;
  logic        b_first;
  logic [4:0]  b_zone;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      a_i <= '0;
      a_q <= '0;
      a_burst <= 1'b0;
      a_later <= 1'b0;
      a_first <= 1'b0;
      a_zone <= '0;
      b_i <= '0;
      b_q <= '0;
      b_burst <= 1'b0;
      b_first <= 1'b0;
      b_zone <= '0;
    end else begin
      a_i <= rs_i;
      a_q <= rs_q;
      a_burst <= rs_valid & rs_burst;
      a_later <= rs_burst & ~rs_first;
      a_first <= rs_first;
      a_zone <= rs_zone;
      b_i <= a_i;
      b_q <= a_q;
      b_burst <= a_burst;
      b_first <= a_first;
      b_zone <= a_zone;
    end
  end

  // Register slave state
  logic [4:0]  zone_sel;
  logic [31:0] stage_m0;
  logic [31:0] stage_m1;
  logic [31:0] stage_dc;
  logic        apb_pend;

  // Arbiter
  // The sample in a_* looks the table up in the next cycle, so a copy
  // written now is the first thing it sees. A cycle without a valid sample
  // inside a burst still holds the zone.
  logic apb_apply;
  logic lms_apply;

  always_comb begin
    apb_apply = apb_pend & ~(a_later & (a_zone == zone_sel));
    lms_apply = lms_copy_req & ~lms_copy_ack & ~(a_later & (a_zone == lms_copy_zone)) & ~apb_apply;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lms_copy_ack <= 1'b0;
    end else begin
      lms_copy_ack <= lms_apply;
    end
  end

  // Zone table
  // Each entry has its own clock gate, opened by a copy into it or by the
  // reset, because the table is written rarely and would otherwise take its
  // clock power in every cycle. The entries' registers sit in their own
  // generate blocks, since one array written on 20 clocks would not map to
  // flip-flops.
  logic [95:0] zone_entry [NUM_ZONES];

  for (genvar z = 0; z < NUM_ZONES; z++) begin : g_zone
    logic        apb_hit;
    logic        lms_hit;
    logic        zone_clk;
    logic [95:0] entry;

    assign apb_hit = apb_apply && zone_sel == 5'(z);
    assign lms_hit = lms_apply && lms_copy_zone == 5'(z);

    txf_clock_gate u_gate (
      .clk     (core_clk),
      .en      (rst || apb_hit || lms_hit),
      .test_en (scan_en),
      .gclk    (zone_clk)
    );

    always_ff @(posedge zone_clk) begin
      if (rst) begin
        entry <= IDENTITY;
      end else if (apb_hit) begin
        entry <= {stage_dc, stage_m1, stage_m0};
      end else if (lms_hit) begin
        entry <= lms_copy_entry;
      end
    end

    assign zone_entry[z] = entry;
  end

  // Lookup and Booth recoding
  logic [95:0] b_entry;
  logic [95:0] lms_entry_next;
  logic [23:0] b_booth_i;
  logic [23:0] b_booth_q;

  always_comb begin
    b_entry = '0;
    lms_entry_next = '0;
    for (int z = 0; z < NUM_ZONES; z++) begin
      if (b_zone == 5'(z)) begin
        b_entry = zone_entry[z];
      end
      if (lms_rd_zone == 5'(z)) begin
        lms_entry_next = zone_entry[z];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      b_booth_i[3*j +: 3] = booth_digit({b_i[2*j+1], b_i[2*j], (j == 0) ? 1'b0 : b_i[2*j-1]});
      b_booth_q[3*j +: 3] = booth_digit({b_q[2*j+1], b_q[2*j], (j == 0) ? 1'b0 : b_q[2*j-1]});
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lms_rd_entry <= IDENTITY;
    end else begin
      lms_rd_entry <= lms_entry_next;
    end
  end

  // Outside bursts the digits and offsets are zero, so the rows give zero.
  logic [63:0] c_matrix;
  logic [15:0] c_dc_i;
  logic [15:0] c_dc_q;
  logic [23:0] c_booth_i;
  logic [23:0] c_booth_q;
  logic        c_burst;
  logic        c_first;
  logic [4:0]  c_zone;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      c_matrix <= '0;
      c_dc_i <= '0;
      c_dc_q <= '0;
      c_booth_i <= '0;
      c_booth_q <= '0;
      c_burst <= 1'b0;
      c_first <= 1'b0;
      c_zone <= '0;
    end else begin
      c_matrix <= b_entry[63:0];
      c_dc_i <= b_burst ? b_entry[79:64] : 16'd0;
      c_dc_q <= b_burst ? b_entry[95:80] : 16'd0;
      c_booth_i <= b_burst ? b_booth_i : 24'd0;
      c_booth_q <= b_burst ? b_booth_q : 24'd0;
      c_burst <= b_burst;
      c_first <= b_first;
      c_zone <= b_zone;
    end
  end

  // Matrix rows
  logic [13:0] row_i;
  logic [13:0] row_q;

  txf_corrector_row u_row_i (
    .core_clk (core_clk),
    .rst      (rst),
    .coef_a   (c_matrix[15:0]),
    .coef_b   (c_matrix[31:16]),
    .offset   (c_dc_i),
    .booth_a  (c_booth_i),
    .booth_b  (c_booth_q),
    .result   (row_i)
  );

  txf_corrector_row u_row_q (
    .core_clk (core_clk),
    .rst      (rst),
    .coef_a   (c_matrix[47:32]),
    .coef_b   (c_matrix[63:48]),
    .offset   (c_dc_q),
    .booth_a  (c_booth_i),
    .booth_b  (c_booth_q),
    .result   (row_q)
  );

  // Flags beside the rows
  logic [1:0] m_burst;
  logic [1:0] m_first;
  logic [4:0] m_zone [2];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      m_burst <= '0;
      m_first <= '0;
      m_zone[0] <= '0;
      m_zone[1] <= '0;
      dac_burst <= 1'b0;
      cr_first <= 1'b0;
      cr_zone <= '0;
    end else begin
      m_burst <= {m_burst[0], c_burst};
      m_first <= {m_first[0], c_first};
      m_zone[0] <= c_zone;
      m_zone[1] <= m_zone[0];
      dac_burst <= m_burst[1];
      cr_first <= m_first[1];
      cr_zone <= m_zone[1];
    end
  end

  always_comb begin
    dac_i = row_i;
    dac_q = row_q;
    cr_i = row_i;
    cr_q = row_q;
    cr_burst = dac_burst;
  end

  // Register slave
  logic        wr;
  logic        rd;
  logic [31:0] rd_live;
  logic [31:0] rdata_next;
  logic        err_next;

  always_comb begin
    wr = rb_req & rb_write;
    rd = rb_req & ~rb_write;
    rd_live = '0;
    for (int z = 0; z < NUM_ZONES; z++) begin
      if (zone_sel == 5'(z)) begin
        if (rb_addr == ADDR_RD_M0) begin
          rd_live = zone_entry[z][31:0];
        end else if (rb_addr == ADDR_RD_M1) begin
          rd_live = zone_entry[z][63:32];
        end else begin
          rd_live = zone_entry[z][95:64];
        end
      end
    end
  end

  always_comb begin
    rdata_next = '0;
    err_next = 1'b0;
    case (rb_addr)
      ADDR_SEL: begin
        rdata_next = {27'd0, zone_sel};
        err_next = rb_write & (apb_pend | (rb_wdata[4:0] >= 5'(NUM_ZONES)));
      end
      ADDR_M0: begin
        rdata_next = stage_m0;
        err_next = rb_write & apb_pend;
      end
      ADDR_M1: begin
        rdata_next = stage_m1;
        err_next = rb_write & apb_pend;
      end
      ADDR_DC: begin
        rdata_next = stage_dc;
        err_next = rb_write & apb_pend;
      end
      ADDR_COMMIT: begin
        err_next = rb_write & apb_pend;
      end
      ADDR_STATUS: begin
        rdata_next = {30'd0, lms_copy_req & ~lms_copy_ack, apb_pend};
        err_next = rb_write;
      end
      ADDR_RD_M0, ADDR_RD_M1, ADDR_RD_DC: begin
        rdata_next = rd_live;
        err_next = rb_write;
      end
      default: begin
        err_next = 1'b1;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      zone_sel <= '0;
      stage_m0 <= '0;
      stage_m1 <= '0;
      stage_dc <= '0;
      apb_pend <= 1'b0;
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      rb_err <= 1'b0;
    end else begin
      if (wr && !err_next && rb_addr == ADDR_SEL) begin
        zone_sel <= rb_wdata[4:0];
      end
      if (wr && !err_next && rb_addr == ADDR_M0) begin
        stage_m0 <= rb_wdata;
      end
      if (wr && !err_next && rb_addr == ADDR_M1) begin
        stage_m1 <= rb_wdata;
      end
      if (wr && !err_next && rb_addr == ADDR_DC) begin
        stage_dc <= rb_wdata;
      end
      if (wr && !err_next && rb_addr == ADDR_COMMIT) begin
        apb_pend <= 1'b1;
      end else if (apb_apply) begin
        apb_pend <= 1'b0;
      end
      rb_ack <= rb_req;
      rb_rdata <= rd ? rdata_next : 32'd0;
      rb_err <= rb_req & err_next;
    end
  end

  // Radix-4 Booth digit: {one, two, neg}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

endmodule
