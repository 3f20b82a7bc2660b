// Victim writeback buffer

module slc_writeback_buffer
  import slc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        victim_lane_select,
  input  logic              victim_beat,
  input  logic [3:0][255:0] rsp_data,
  input  logic [3:0][31:0]  bank_mem_line,
  input  logic [3:0]        bank_mem_valid,
  input  logic [3:0]        bank_mem_write,
  output logic [3:0]        credit_writeback,

  input  logic [5:0]        hazard_index,
  output logic              hazard_pending,
  output logic [5:0]        hazard_entry,
  output logic              free_valid,
  output logic [5:0]        free_entry,

  output logic [7:0]        axi_awid,
  output logic [ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [7:0]        axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_bvalid,
  output logic              axi_bready
);

  localparam int ENTRIES = 4 * WRITEBACK_CREDITS;

  logic               victim_valid;
  logic               victim_stage_beat;
  logic [1:0]         victim_bank;
  logic [3:0]         victim_select;
  logic [255:0]       victim_data;
  logic [255:0]       victim_data_next;
  logic [5:0]         victim_entry;
  logic [LINE_BITS-1:0] victim_line;
  logic [31:0]        victim_line_next;
  logic [3:0]         victim_free_next;
  logic [1:0]         victim_bank_next;
  logic               allocate;
  logic [ENTRIES-1:0] allocate_mask;

  logic [3:0]         next_free_index [4];
  logic [3:0]         next_free_found;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_complete;
  logic [ENTRIES-1:0] entry_issued;
  logic [ENTRIES-1:0] entry_waiting;
  logic [5:0]         entry_wait_for [ENTRIES];
  logic [LINE_BITS-1:0] entry_line [ENTRIES];
  logic [ENTRIES-1:0] tail_valid;
  logic [5:0]         tail_entry [ENTRIES];

  logic               b_valid;
  logic [3:0][5:0]    b_id;
  logic [ENTRIES-1:0] b_match;
  logic [5:0]         b_entry;
  logic [5:0]         free_id;
  logic               link_valid;
  logic [5:0]         link_entry;
  logic [5:0]         link_id;

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] upper_mask;
  logic [6:0]         upper_first;
  logic [6:0]         any_first;
  logic [5:0]         next_pointer;
  logic               pick_valid;
  logic [5:0]         pick_entry;
  logic               aw_load;

  logic               w_active;
  logic [5:0]         w_entry;
  logic               w_beat;
  logic               read_enable;
  logic               hold_valid;
  logic               hold_beat;
  logic               hold_moves;
  logic [255:0]       read_data;

  // Encode a one-hot vector as an OR of the indexes
  function automatic logic [5:0] encode64(logic [ENTRIES-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({6{one_hot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Find the lowest set bit in a tree, as {found, index}
  function automatic logic [6:0] lowest_set(logic [ENTRIES-1:0] bits);
    logic       found [ENTRIES];
    logic [5:0] index [ENTRIES];
    int         width;
    for (int i = 0; i < ENTRIES; i++) begin
      found[i] = bits[i];
      index[i] = '0;
    end
    width = ENTRIES;
    for (int level = 0; level < 6; level++) begin
      width = width / 2;
      for (int n = 0; n < width; n++) begin
        index[n] = found[2 * n] ? index[2 * n] : (index[2 * n + 1] | (6'd1 << level));
        found[n] = found[2 * n] || found[2 * n + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Capture victim beats and entry in their reserved cycles
  always_comb begin
    victim_data_next = '0;
    victim_free_next = '0;
    for (int k = 0; k < 4; k++) begin
      victim_data_next = victim_data_next | ({256{victim_lane_select[k]}} & rsp_data[k]);
      victim_free_next = victim_free_next | ({4{victim_lane_select[k]}} & next_free_index[k]);
    end
  end

  // Take the line address of beat 0 from the lane's own capture register in
  // the next cycle, which is the only one that reads it. The lanes then
  // drive no register far from their pins.
  always_comb begin
    victim_line_next = '0;
    for (int k = 0; k < 4; k++) begin
      victim_line_next = victim_line_next | ({32{victim_select[k]}} & bank_mem_line[k]);
    end
  end

  assign victim_line = {victim_line_next, victim_bank};

  assign victim_bank_next = {victim_lane_select[3] | victim_lane_select[2], victim_lane_select[3] | victim_lane_select[1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= |victim_lane_select;
    end
  end

  always_ff @(posedge clk) begin
    victim_stage_beat <= victim_beat;
    victim_select <= victim_lane_select;
    victim_bank <= victim_bank_next;
    victim_data <= victim_data_next;
    if (!victim_beat) begin
      victim_entry <= {victim_bank_next, victim_free_next};
    end
  end

  // Keep the lowest free entry of each bank ready, leaving out the one
  // allocated in this cycle
  assign allocate = victim_valid && !victim_stage_beat;

  always_comb begin
    allocate_mask = '0;
    if (allocate) begin
      allocate_mask[victim_entry] = 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_next_free
    always_ff @(posedge clk) begin
      next_free_found[b] <= 1'b0;
      next_free_index[b] <= '0;
      for (int i = WRITEBACK_CREDITS - 1; i >= 0; i--) begin
        if (!entry_valid[b * WRITEBACK_CREDITS + i] && !allocate_mask[b * WRITEBACK_CREDITS + i]) begin
          next_free_found[b] <= 1'b1;
          next_free_index[b] <= 4'(i);
        end
      end
    end
  end

  // Link the new entry behind the last write of its id one cycle later, so
  // that the id lookup starts from registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    link_entry <= victim_entry;
    link_id <= victim_line[5:0];
  end

  // Store the line addresses behind clock gates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic                 line_clk;
    logic [LINE_BITS-1:0] line;
    logic [5:0]           wait_for;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && (victim_entry == 6'(e))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= victim_line;
    end

    always_ff @(posedge clk) begin
      if (link_valid && (link_entry == 6'(e))) begin
        wait_for <= tail_entry[link_id];
      end
    end

    assign entry_line[e] = line;
    assign entry_wait_for[e] = wait_for;
  end

  // Find the write that a B response completes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      b_valid <= axi_bvalid && axi_bready;
      axi_bready <= 1'b1;
    end
  end

  // Keep four copies of the B id, each compared with sixteen entries, to
  // split its load
  always_ff @(posedge clk) begin
    if (axi_bready) begin
      for (int c = 0; c < 4; c++) begin
        b_id[c] <= axi_bid[5:0];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      b_match[e] = entry_valid[e] && entry_issued[e] && (entry_line[e][5:0] == b_id[e / 16]);
    end
  end

  assign b_entry = encode64(b_match);

  // Register the freed entry before it fans out. Every B response frees the
  // one issued entry of its id.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= b_entry;
    free_id <= b_id[0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit
    assign credit_writeback[b] = free_valid && (free_entry[5:4] == 2'(b));
  end

  // Track entry state. Writes of one id go out one at a time, so that the
  // entry a B response frees is the only issued entry with that id.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_complete <= '0;
      entry_issued <= '0;
      entry_waiting <= '0;
      tail_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (free_valid && (free_entry == 6'(e))) begin
          entry_valid[e] <= 1'b0;
          entry_complete[e] <= 1'b0;
          entry_issued[e] <= 1'b0;
        end
        if (free_valid && entry_waiting[e] && (entry_wait_for[e] == free_entry)) begin
          entry_waiting[e] <= 1'b0;
        end
        if (aw_load && (pick_entry == 6'(e))) begin
          entry_issued[e] <= 1'b1;
        end
        if (victim_valid && victim_stage_beat && (victim_entry == 6'(e))) begin
          entry_complete[e] <= 1'b1;
        end
        if (allocate && (victim_entry == 6'(e))) begin
          entry_valid[e] <= 1'b1;
        end
        if (link_valid && (link_entry == 6'(e))) begin
          entry_waiting[e] <= tail_valid[link_id] && !(free_valid && (tail_entry[link_id] == free_entry));
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (free_valid && (free_id == 6'(i)) && (tail_entry[i] == free_entry)) begin
          tail_valid[i] <= 1'b0;
        end
        if (link_valid && (link_id == 6'(i))) begin
          tail_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      tail_entry[link_id] <= link_entry;
    end
  end

  assign hazard_pending = tail_valid[hazard_index];
  assign hazard_entry = tail_entry[hazard_index];

  // Line data in four register files, word {entry, beat}
  for (genvar m = 0; m < 4; m++) begin : g_macro
    slc_regfile_128x64 u_regfile (
      .clk          (clk),
      .write_enable (victim_valid),
      .write_addr   ({victim_entry, victim_stage_beat}),
      .write_data   (victim_data[64 * m +: 64]),
      .read_enable  (read_enable),
      .read_addr    ({w_entry, w_beat}),
      .read_data    (read_data[64 * m +: 64])
    );
  end

  // Pick the next complete line whose id has no write outstanding, round
  // robin from a registered mask of the entries after the last one issued
  assign candidate = entry_valid & entry_complete & ~entry_issued & ~entry_waiting;
  assign upper_first = lowest_set(candidate & upper_mask);
  assign any_first = lowest_set(candidate);
  assign next_pointer = pick_entry + 6'd1;

  // Issue only while AW is empty, so that axi_awready, a late input, drives
  // no more than the valid register
  assign aw_load = pick_valid && !w_active && !axi_awvalid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      upper_mask <= '1;
    end else begin
      pick_valid <= !aw_load && any_first[6];
      if (aw_load) begin
        for (int e = 0; e < ENTRIES; e++) begin
          upper_mask[e] <= (6'(e) >= next_pointer);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= upper_first[6] ? upper_first[5:0] : any_first[5:0];
  end

  // Drive AW from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awid <= {2'b11, entry_line[pick_entry][5:0]};
      axi_awaddr <= {entry_line[pick_entry], 6'd0};
    end
  end

  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // Read both beats in AW order. The register file output holds a beat
  // until the W register takes it, so it serves as the skid stage.
  assign hold_moves = hold_valid && (!axi_wvalid || axi_wready);
  assign read_enable = w_active && (!hold_valid || hold_moves);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_active <= 1'b0;
      w_beat <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (aw_load) begin
        w_active <= 1'b1;
        w_beat <= 1'b0;
      end else if (read_enable) begin
        w_active <= !w_beat;
        w_beat <= 1'b1;
      end
      hold_valid <= read_enable || (hold_valid && !hold_moves);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      w_entry <= pick_entry;
    end
    if (read_enable) begin
      hold_beat <= w_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_wvalid <= 1'b0;
    end else if (hold_moves) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_moves) begin
      axi_wdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_wlast <= 1'b0;
    end else if (hold_moves) begin
      axi_wlast <= hold_beat;
    end
  end

  // Check only after the first reset, since a random start state is no
  // state of the design
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // Writeback credits guarantee a free entry and a victim address
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) (|victim_lane_select && !victim_beat) |-> (|(next_free_found & victim_lane_select)));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) allocate |-> bank_mem_valid[victim_bank] && bank_mem_write[victim_bank]);
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) b_valid |-> $onehot(b_match));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) axi_bvalid |-> (axi_bid[7:6] == 2'b11));

endmodule
