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
  input  logic [3:0]        bank_mem_valid,
  input  logic [3:0]        bank_mem_write,
  input  logic [3:0][31:0]  bank_mem_line,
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
  logic [255:0]       victim_data;
  logic [255:0]       victim_data_next;
  logic [5:0]         write_entry;
  logic [5:0]         current_entry;
  logic [LINE_BITS-1:0] victim_line;
  logic               allocate;
  logic [5:0]         allocate_id;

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
  logic [5:0]         b_id;
  logic [ENTRIES-1:0] b_match;
  logic [5:0]         b_entry;

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] candidate_grant;
  logic [5:0]         issue_pointer;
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

  function automatic logic [5:0] encode64(logic [ENTRIES-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // Capture victim beats in their reserved cycles
  always_comb begin
    victim_data_next = '0;
    for (int k = 0; k < 4; k++) begin
      victim_data_next = victim_data_next | ({256{victim_lane_select[k]}} & rsp_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= |victim_lane_select;
    end
  end

  always_ff @(posedge clk) begin
    victim_stage_beat <= victim_beat;
    victim_bank <= {victim_lane_select[3] | victim_lane_select[2], victim_lane_select[3] | victim_lane_select[1]};
    victim_data <= victim_data_next;
  end

  // Give beat 0 the bank's lowest free entry, and beat 1 the same entry
  for (genvar b = 0; b < 4; b++) begin : g_next_free
    always_ff @(posedge clk) begin
      next_free_found[b] <= 1'b0;
      next_free_index[b] <= '0;
      for (int i = WRITEBACK_CREDITS - 1; i >= 0; i--) begin
        if (!entry_valid[b * WRITEBACK_CREDITS + i]) begin
          next_free_found[b] <= 1'b1;
          next_free_index[b] <= 4'(i);
        end
      end
    end
  end

  assign allocate = victim_valid && !victim_stage_beat;
  assign write_entry = victim_stage_beat ? current_entry : {victim_bank, next_free_index[victim_bank]};
  assign victim_line = {bank_mem_line[victim_bank], victim_bank};
  assign allocate_id = victim_line[5:0];

  always_ff @(posedge clk) begin
    if (allocate) begin
      current_entry <= write_entry;
    end
  end

  // Store the line addresses behind clock gates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic                 line_clk;
    logic [LINE_BITS-1:0] line;
    logic [5:0]           wait_for;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && (write_entry == 6'(e))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= victim_line;
      wait_for <= tail_entry[allocate_id];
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

  always_ff @(posedge clk) begin
    if (axi_bready) begin
      b_id <= axi_bid[5:0];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      b_match[e] = b_valid && entry_valid[e] && entry_issued[e] && (entry_line[e][5:0] == b_id);
    end
  end

  assign b_entry = encode64(b_match);
  assign free_valid = |b_match;
  assign free_entry = b_entry;

  for (genvar b = 0; b < 4; b++) begin : g_credit
    assign credit_writeback[b] = free_valid && (b_entry[5:4] == 2'(b));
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
        if (free_valid && (b_entry == 6'(e))) begin
          entry_valid[e] <= 1'b0;
          entry_complete[e] <= 1'b0;
          entry_issued[e] <= 1'b0;
        end
        if (free_valid && entry_waiting[e] && (entry_wait_for[e] == b_entry)) begin
          entry_waiting[e] <= 1'b0;
        end
        if (aw_load && (pick_entry == 6'(e))) begin
          entry_issued[e] <= 1'b1;
        end
        if (victim_valid && victim_stage_beat && (current_entry == 6'(e))) begin
          entry_complete[e] <= 1'b1;
        end
        if (allocate && (write_entry == 6'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_waiting[e] <= tail_valid[allocate_id] && !(free_valid && (tail_entry[allocate_id] == b_entry));
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (free_valid && (b_id == 6'(i)) && (tail_entry[i] == b_entry)) begin
          tail_valid[i] <= 1'b0;
        end
        if (allocate && (allocate_id == 6'(i))) begin
          tail_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tail_entry[allocate_id] <= write_entry;
    end
  end

  assign hazard_pending = tail_valid[hazard_index];
  assign hazard_entry = tail_entry[hazard_index];

  // Line data in four register files, word {entry, beat}
  for (genvar m = 0; m < 4; m++) begin : g_macro
    slc_regfile_128x64 u_regfile (
      .clk          (clk),
      .write_enable (victim_valid),
      .write_addr   ({write_entry, victim_stage_beat}),
      .write_data   (victim_data[64 * m +: 64]),
      .read_enable  (read_enable),
      .read_addr    ({w_entry, w_beat}),
      .read_data    (read_data[64 * m +: 64])
    );
  end

  // Pick the next complete line whose id has no write outstanding
  assign candidate = entry_valid & entry_complete & ~entry_issued & ~entry_waiting;

  slc_round_robin #(.WIDTH(ENTRIES)) u_pick (
    .request (candidate),
    .pointer (issue_pointer),
    .grant   (candidate_grant)
  );

  assign aw_load = pick_valid && !w_active && (!axi_awvalid || axi_awready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      issue_pointer <= '0;
    end else begin
      pick_valid <= !aw_load && (|candidate);
      if (aw_load) begin
        issue_pointer <= pick_entry + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= encode64(candidate_grant);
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
      axi_wlast <= hold_beat;
    end
  end

  // Writeback credits guarantee a free entry and a victim address
  assert property (@(posedge clk) disable iff (!reset_n) allocate |-> next_free_found[victim_bank]);
  assert property (@(posedge clk) disable iff (!reset_n) allocate |-> bank_mem_valid[victim_bank] && bank_mem_write[victim_bank]);
  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(b_match));
  assert property (@(posedge clk) disable iff (!reset_n) axi_bvalid |-> (axi_bid[7:6] == 2'b11));

endmodule
