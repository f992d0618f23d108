// Burst scheduler: the head descriptor, its checks and release, counters and registers.
// Descriptors wait in a prefetch register behind the head, so a late or rejected head is
// replaced in the next cycle. The checks run in registers for both the head and the
// prefetched descriptor, against the network time registered at the port, and the registered
// promotion picks one. The head is late if its start is already past when it arrives,
// rejected as soon as a field or its set is wrong, or once its stream burst is complete with
// another length, released when the time equals its start, the burst is complete, the
// previous drain has ended and the transmit inhibit is clear, and late otherwise.
module txf_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        xrst,

  input  logic [31:0] net_time,
  input  logic [19:0] coef_valid,
  input  logic        link_locked,

  // Descriptor FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  // Stream bursts
  input  logic        stream_bank,
  input  logic [1:0]  stream_ok,
  input  logic [19:0] stream_info,
  output logic        take_release,
  output logic        take_drop,
  output logic [8:0]  head_last,

  // Slot generator
  input  logic        release_busy,
  input  logic        drain_ok,
  input  logic        burst_active,
  output logic [10:0] head_len,
  output logic [4:0]  head_set,
  output logic [4:0]  head_zone,
  output logic [10:0] head_gain,

  // Register slave
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err
);

  logic [31:0] time_q;

  logic [63:0] slot_desc [2];
  logic [8:0]  slot_last_now [2];
  logic [8:0]  slot_last [2];
  logic        head_ptr;
  logic        next_valid;
  logic        promote;
  logic [63:0] head_desc;
  logic [63:0] next_desc;

  logic        head_valid;
  logic        head_drop;
  logic [1:0]  head_age;

  logic [31:0] set_valid;
  logic [16:0] low_diff;
  logic [1:0]  equal_q;
  logic        borrow_q;
  logic [15:0] high_q;
  logic        past_q;
  logic [1:0]  fields_bad_q;
  logic [3:0]  length_bad_q;

  logic        equal;
  logic        ok;
  logic        release_open;
  logic        bad;
  logic        judge;
  logic        late_head;
  logic        rejected;
  logic        late;
  logic        invalid;

  logic        late_q;
  logic        invalid_q;
  logic        release_q;
  logic [15:0] late_count;
  logic [15:0] invalid_count;
  logic [15:0] burst_count;
  logic [1:0]  events;
  logic [1:0]  events_clear;
  logic        inhibit;

  logic [7:0]  offset;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;

  // Network time port register
  always_ff @(posedge clk) begin
    time_q <= net_time;
  end

  // Descriptor slots
  // Two slots hold the head and the prefetched descriptor, and a promotion only moves the
  // head pointer. The head slot is held from a release until the slot generator has taken
  // its fields.
  assign head_desc = slot_desc[head_ptr];
  assign next_desc = slot_desc[~head_ptr];
  assign fifo_pop = fifo_valid & ~next_valid;
  assign promote = next_valid & ~release_busy & (~head_valid | take_drop);

  for (genvar e = 0; e < 2; e++) begin : g_slot
    assign slot_last_now[e] = 9'((slot_desc[e][42:32] - 11'd1) >> 1);

    always_ff @(posedge clk) begin
      if (fifo_pop && head_ptr != 1'(e)) begin
        slot_desc[e] <= fifo_data;
      end
    end

    // Registered, because a head is released one cycle after its slot is loaded at the earliest
    always_ff @(posedge clk) begin
      slot_last[e] <= slot_last_now[e];
    end
  end

  assign head_len = head_desc[42:32];
  assign head_set = head_desc[47:43];
  assign head_zone = head_desc[52:48];
  assign head_gain = head_desc[63:53];
  assign head_last = slot_last[head_ptr];

  always_ff @(posedge clk) begin
    if (xrst) begin
      head_ptr <= 1'b0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
      head_drop <= 1'b0;
      head_age <= '0;
    end else if (promote) begin
      head_ptr <= ~head_ptr;
      next_valid <= 1'b0;
      head_valid <= 1'b1;
      head_drop <= 1'b0;
      head_age <= '0;
    end else begin
      if (fifo_pop) begin
        next_valid <= 1'b1;
      end
      if (take_release || take_drop) begin
        head_valid <= 1'b0;
        head_drop <= 1'b0;
      end else if (late || invalid) begin
        head_drop <= 1'b1;
      end
      if (head_age != 2'd2) begin
        head_age <= head_age + 2'd1;
      end
    end
  end

  // Time compare
  // Every head comes through the prefetch slot, so start - time is computed there only,
  // over two cycles, and its sign is known in the head's second cycle.
  assign low_diff = {1'b0, next_desc[15:0]} - {1'b0, time_q[15:0]};

  always_ff @(posedge clk) begin
    borrow_q <= low_diff[16];
    high_q <= next_desc[31:16] - time_q[31:16];
    past_q <= high_q[15] ^ (borrow_q & (high_q[14:0] == 15'd0));
  end

  // Descriptor checks, for both slots and against the burst in each bank
  assign set_valid = {12'd0, coef_valid};

  for (genvar e = 0; e < 2; e++) begin : g_check
    logic       equal;
    logic       fields_bad;
    logic [1:0] length_bad;

    always_ff @(posedge clk) begin
      equal <= (time_q == slot_desc[e][31:0]);
      fields_bad <= (slot_desc[e][42:32] == 11'd0) | (slot_desc[e][42:32] > 11'd1024) | (slot_desc[e][47:43] > 5'd19) | (slot_desc[e][52:48] > 5'd19) | ~set_valid[slot_desc[e][47:43]];
      for (int b = 0; b < 2; b++) begin
        length_bad[b] <= stream_info[10*b+9] | (stream_info[10*b +: 9] != slot_last_now[e]);
      end
    end

    assign equal_q[e] = equal;
    assign fields_bad_q[e] = fields_bad;
    assign length_bad_q[2*e +: 2] = length_bad;
  end

  // Judgement
  // In the head's first cycle only a start equal to the time is known; the past check
  // follows in the second.
  assign equal = equal_q[head_ptr];
  assign ok = stream_ok[stream_bank];
  assign bad = fields_bad_q[head_ptr] | (ok & length_bad_q[{head_ptr, stream_bank}]);
  assign judge = head_valid & ~head_drop;
  assign late_head = (head_age == 2'd1) & past_q;
  assign rejected = bad & ((head_age != 2'd0) | equal);
  assign release_open = ok & drain_ok & ~inhibit;
  assign take_release = judge & ~late_head & ~rejected & equal & release_open;
  assign late = judge & (late_head | (~rejected & equal & ~release_open));
  assign invalid = judge & ~late_head & rejected;
  assign take_drop = head_valid & ok & (head_drop | late | invalid);

  // Counters and events
  assign offset = rb_addr[7:0];
  assign events_clear = (rb_req && rb_write && offset == 8'h04) ? rb_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_q <= 1'b0;
      invalid_q <= 1'b0;
      release_q <= 1'b0;
      late_count <= '0;
      invalid_count <= '0;
      burst_count <= '0;
      events <= '0;
    end else begin
      late_q <= late;
      invalid_q <= invalid;
      release_q <= take_release;
      if (late_q && late_count != 16'hFFFF) begin
        late_count <= late_count + 16'd1;
      end
      if (invalid_q && invalid_count != 16'hFFFF) begin
        invalid_count <= invalid_count + 16'd1;
      end
      if (release_q) begin
        burst_count <= burst_count + 16'd1;
      end
      events <= (events & ~events_clear) | {invalid_q, late_q};
    end
  end

  // Transmit inhibit
  always_ff @(posedge clk) begin
    if (rst) begin
      inhibit <= 1'b0;
    end else if (rb_req && rb_write && offset == 8'h14) begin
      inhibit <= rb_wdata[0];
    end
  end

  // Register slave
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    read_value = '0;
    case (offset)
      8'h00: read_value = {29'd0, head_valid & ~head_drop, link_locked, burst_active};
      8'h04: begin
        read_value = {30'd0, events};
        read_only = 1'b0;
      end
      8'h08: read_value = {16'd0, late_count};
      8'h0C: read_value = {16'd0, invalid_count};
      8'h10: read_value = {16'd0, burst_count};
      8'h14: begin
        read_value = {31'd0, inhibit};
        read_only = 1'b0;
      end
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= rb_req;
      rb_err <= rb_req & (~mapped | (rb_write & read_only));
      rb_rdata <= (rb_req && !rb_write && mapped) ? read_value : '0;
    end
  end

endmodule
