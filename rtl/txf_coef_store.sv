// Coefficient store: four macros, set-to-slot map, holding word, commit, register slave 0x200
//
// Macro m feeds the G lanes of group m. Its fetch sequencer restarts a cycle
// before the group's first lane strobe, reads the 12 words of the burst's
// slot as the lanes need them and leaves free cycles for word writes. Read
// data is registered straight from the macro, then each lane's coefficient
// is selected and delayed by its lane's offset in the group, so it reaches
// the lane 4 + i cycles after the lane's strobe for operation i. The slot is
// latched per group at the burst's first slot and kept through its drain.
module txf_coef_store #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [3:0]             grp_clk,
  input  logic [3:0]             grp_pre,
  input  logic [3:0]             grp_pre_first,
  input  logic [3:0]             grp_pre_burst,
  input  logic [4:0]             rel_set,
  input  logic                   burst_active,
  input  logic [4:0]             burst_set,
  input  logic                   burst_release,
  input  logic                   rb_req,
  input  logic                   rb_write,
  input  logic [11:0]            rb_addr,
  input  logic [31:0]            rb_wdata,
  output logic                   rb_ack,
  output logic [31:0]            rb_rdata,
  output logic                   rb_err,
  output logic [LANES-1:0][15:0] coef_i,
  output logic [LANES-1:0][15:0] coef_q,
  output logic [19:0]            coef_valid
);

  localparam int G = LANES / 4;

  // Request capture
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (rb_req) begin
      req_valid <= 1'b1;
      req_write <= rb_write;
      req_addr <= rb_addr;
      req_wdata <= rb_wdata;
    end else if (req_go) begin
      req_valid <= 1'b0;
    end
  end

  // Decode
  logic       in_unit;
  logic [5:0] reg_index;
  logic       sel_data;
  logic       sel_write;
  logic       sel_commit;
  logic       sel_status;
  logic       sel_valid;
  logic       req_err;
  logic       req_stall;
  logic       do_write;

  logic               commit_pending;
  logic [4:0]         commit_set;
  logic               write_pending;
  logic [1:0]         write_macro;
  logic [3:0]         write_word;
  logic [3:0][31:0]   holding;
  logic [19:0][4:0]   slot_map;
  logic [4:0]         spare;
  logic [3:0]         wr_issue;

  assign in_unit = req_addr[11:8] == 4'h2;
  assign reg_index = req_addr[7:2];
  assign sel_data = in_unit && reg_index < 6'd4;
  assign sel_write = in_unit && reg_index == 6'd4;
  assign sel_commit = in_unit && reg_index == 6'd5;
  assign sel_status = in_unit && reg_index == 6'd6;
  assign sel_valid = in_unit && reg_index == 6'd7;

  always_comb begin
    req_err = !(sel_data || sel_write || sel_commit || sel_status || sel_valid);
    if (req_write && (sel_status || sel_valid)) begin
      req_err = 1'b1;
    end
    if (req_write && (sel_data || sel_write || sel_commit) && commit_pending) begin
      req_err = 1'b1;
    end
    if (req_write && sel_write && req_wdata[3:0] > 4'd11) begin
      req_err = 1'b1;
    end
    if (req_write && sel_commit && req_wdata[4:0] > 5'd19) begin
      req_err = 1'b1;
    end
  end

  // Holding word writes wait for the pending word write
  assign req_stall = req_write && (sel_data || sel_write) && write_pending && !commit_pending;
  assign req_go = req_valid && !req_stall;
  assign do_write = req_go && req_write && !req_err;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_data) begin
      read_data = holding[reg_index[1:0]];
    end
    if (sel_status) begin
      read_data = {23'd0, spare, 2'd0, write_pending, commit_pending};
    end
    if (sel_valid) begin
      read_data = {12'd0, coef_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= req_go;
      rb_err <= req_go && req_err;
      rb_rdata <= (req_go && !req_write && !req_err) ? read_data : '0;
    end
  end

  // Holding word and word write request
  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= '0;
      write_pending <= 1'b0;
      write_macro <= '0;
      write_word <= '0;
    end else begin
      if (do_write && sel_data) begin
        holding[reg_index[1:0]] <= req_wdata;
      end
      if (do_write && sel_write) begin
        write_pending <= 1'b1;
        write_macro <= req_wdata[5:4];
        write_word <= req_wdata[3:0];
      end else if (wr_issue != '0) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Commit: swap the set's slot with the spare once no burst of the set is active.
  // A burst reads the map a cycle after its slot_first, so burst_active must cover
  // that cycle, and a commit in the release cycle itself reaches the burst. A
  // release follows the end of the previous drain, so a burst of the set that is
  // released back to back with another does not hold the commit back. The
  // last groups keep reading a finished burst's slot for a few cycles after
  // burst_active falls. Those reads serve its last drain slots, whose taps are all
  // zero, so a word written into the freed slot then changes no sample.
  logic       commit_fire;
  logic [4:0] commit_slot;

  assign commit_fire = commit_pending && !write_pending
                       && (burst_release || !(burst_active && burst_set == commit_set));

  always_comb begin
    commit_slot = '0;
    for (int s = 0; s < 20; s++) begin
      if (commit_set == 5'(s)) begin
        commit_slot = slot_map[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 20; s++) begin
        slot_map[s] <= 5'(s);
      end
      spare <= 5'd20;
      coef_valid <= '0;
      commit_pending <= 1'b0;
      commit_set <= '0;
    end else if (commit_fire) begin
      for (int s = 0; s < 20; s++) begin
        if (commit_set == 5'(s)) begin
          slot_map[s] <= spare;
          coef_valid[s] <= 1'b1;
        end
      end
      spare <= commit_slot;
      commit_pending <= 1'b0;
    end else if (do_write && sel_commit) begin
      commit_pending <= 1'b1;
      commit_set <= req_wdata[4:0];
    end
  end

  // Slot base of a burst released now
  logic [4:0] rel_slot;
  logic [7:0] rel_base;
  logic [7:0] write_addr;

  always_comb begin
    rel_slot = '0;
    for (int s = 0; s < 20; s++) begin
      if (rel_set == 5'(s)) begin
        rel_slot = slot_map[s];
      end
    end
  end

  assign rel_base = {rel_slot, 3'd0} + {1'b0, rel_slot, 2'd0};
  assign write_addr = {spare, 3'd0} + {1'b0, spare, 2'd0} + {4'd0, write_word};

  // Per-group fetch
  logic [3:0][7:0] grp_base;

  for (genvar m = 0; m < 4; m++) begin : g_grp
    logic [7:0]   base;
    logic [7:0]   base_src;
    logic [7:0]   base_now;
    logic [7:0]   read_ptr;
    logic [1:0]   pos;
    logic         burst;
    logic         read_now;
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_rdata;
    logic         rvalid;
    logic [1:0]   pos_d1;
    logic [1:0]   pos_d2;
    logic [1:0]   pos_d3;
    logic [127:0] word_new;
    logic [127:0] word_old;

    if (m == 0) begin : g_src_map
      assign base_src = rel_base;
    end else begin : g_src_west
      assign base_src = grp_base[m-1];
    end

    assign base_now = grp_pre_first[m] ? base_src : base;
    assign grp_base[m] = base;

    // A read whenever the last coefficient of this cycle's operation opens a new word
    assign read_now = burst && ((2'(pos + 2'(G - 1))) < 2'(G));
    assign wr_issue[m] = write_pending && write_macro == 2'(m) && !read_now;

    always_ff @(posedge clk) begin
      if (rst) begin
        base <= '0;
        read_ptr <= '0;
        pos <= '0;
        burst <= 1'b0;
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
        ram_addr <= '0;
        rvalid <= 1'b0;
        pos_d1 <= '0;
        pos_d2 <= '0;
        pos_d3 <= '0;
      end else begin
        if (grp_pre[m] && grp_pre_first[m]) begin
          base <= base_src;
        end
        if (grp_pre[m]) begin
          burst <= grp_pre_burst[m];
          pos <= '0;
          read_ptr <= base_now;
        end else begin
          pos <= pos + 2'(G);
          if (read_now) begin
            read_ptr <= read_ptr + 8'd1;
          end
        end
        ram_ce <= read_now || wr_issue[m];
        ram_we <= wr_issue[m];
        if (read_now) begin
          ram_addr <= read_ptr;
        end else if (wr_issue[m]) begin
          ram_addr <= write_addr;
        end
        rvalid <= ram_ce && !ram_we;
        pos_d1 <= pos;
        pos_d2 <= pos_d1;
        pos_d3 <= pos_d2;
      end
    end

    txf_sram_256x128 u_ram (
      .clk     (clk),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (holding),
      .rdata   (ram_rdata),
      .test_en (scan_en)
    );

    // Read word, and the word before it where an operation spans two
    always_ff @(posedge grp_clk[m]) begin
      if (rst) begin
        word_new <= '0;
      end else if (rvalid) begin
        word_new <= ram_rdata;
      end
    end

    if (G == 3) begin : g_old
      always_ff @(posedge grp_clk[m]) begin
        if (rst) begin
          word_old <= '0;
        end else if (rvalid) begin
          word_old <= word_new;
        end
      end
    end else begin : g_no_old
      assign word_old = '0;
    end

    // Lane coefficients, delayed by the lane's place in the group
    for (genvar g = 0; g < G; g++) begin : g_lane
      logic [2:0]       sum;
      logic [1:0]       cpos;
      logic             from_old;
      logic [127:0]     word;
      logic [g:0][31:0] delay;

      assign sum = {1'b0, pos_d3} + 3'(g);
      assign cpos = sum[1:0];
      assign from_old = !sum[2] && ({1'b0, pos_d3} + 3'(G - 1)) >= 3'd4;
      assign word = from_old ? word_old : word_new;

      always_ff @(posedge grp_clk[m]) begin
        if (rst) begin
          delay <= '0;
        end else begin
          delay[0] <= word[32*cpos +: 32];
          for (int k = 1; k <= g; k++) begin
            delay[k] <= delay[k-1];
          end
        end
      end

      assign coef_i[m*G+g] = delay[g][15:0];
      assign coef_q[m*G+g] = delay[g][31:16];
    end
  end

endmodule
