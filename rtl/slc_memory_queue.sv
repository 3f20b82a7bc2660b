// Miss reads and fills

module slc_memory_queue
  import slc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       bank_mem_valid,
  input  logic [3:0]       bank_mem_write,
  input  logic [3:0][31:0] bank_mem_line,
  input  logic [3:0][5:0]  bank_mem_slot,
  output logic [3:0]       credit_memory,

  output logic [5:0]       hazard_index,
  input  logic             hazard_pending,
  input  logic [5:0]       hazard_entry,
  input  logic             free_valid,
  input  logic [5:0]       free_entry,

  output logic [7:0]       axi_arid,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic             axi_arvalid,
  input  logic             axi_arready,

  input  logic [7:0]       axi_rid,
  input  logic [255:0]     axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_rlast,
  input  logic             axi_rvalid,
  output logic             axi_rready,

  output logic [3:0]       fill_valid,
  output logic [255:0]     fill_data,
  output logic [5:0]       fill_slot,
  output logic             fill_beat,
  input  logic [3:0]       fill_taken
);

  localparam int ENTRY_BITS = 32 + 6;

  logic [3:0]                 push;
  logic [3:0]                 not_empty;
  logic [3:0][ENTRY_BITS-1:0] head;
  logic [3:0]                 pick;
  logic [3:0]                 pop;
  logic [1:0]                 pointer;
  logic [ENTRY_BITS-1:0]      picked;
  logic [1:0]                 picked_bank;

  logic                       pick_valid;
  logic                       pick_load;
  logic [1:0]                 pick_bank;
  logic [5:0]                 pick_slot;
  logic [31:0]                pick_line;
  logic                       stage_valid;
  logic [1:0]                 stage_bank;
  logic [5:0]                 stage_slot;
  logic [31:0]                stage_line;
  logic                       stage_waiting;
  logic [5:0]                 stage_wait_entry;
  logic                       stage_moves;
  logic                       stage_load;

  logic                       r_stage_valid;
  logic [7:0]                 r_stage_id;
  logic [255:0]               r_stage_data;
  logic                       r_stage_last;
  logic                       r_hold_valid;
  logic [7:0]                 r_hold_id;
  logic [255:0]               r_hold_data;
  logic                       r_hold_last;
  logic                       r_offer_valid;
  logic [7:0]                 r_offer_id;
  logic                       r_taken;
  logic                       r_stage_moves;
  logic                       r_hold_valid_next;

  // Queue each bank's miss reads under its memory credits
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign push[b] = bank_mem_valid[b] && !bank_mem_write[b];

    slc_queue #(.WIDTH(ENTRY_BITS), .DEPTH(MEMORY_CREDITS)) u_queue (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (push[b]),
      .push_data ({bank_mem_slot[b], bank_mem_line[b]}),
      .pop       (pop[b]),
      .not_empty (not_empty[b]),
      .head      (head[b])
    );
  end

  slc_round_robin #(.WIDTH(4)) u_pick (
    .request (not_empty),
    .pointer (pointer),
    .grant   (pick)
  );

  always_comb begin
    picked = '0;
    picked_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (pick[b]) begin
        picked = head[b];
        picked_bank = 2'(b);
      end
    end
  end

  // Take the next read into a pick register, which holds it while the
  // writeback buffer is looked up from its registered address
  assign pick_load = !pick_valid || stage_load;
  assign pop = pick_load ? pick : 4'b0;
  assign credit_memory = pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pointer <= '0;
    end else if (pick_load) begin
      pick_valid <= |not_empty;
      if (|not_empty) begin
        pointer <= picked_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_bank <= picked_bank;
      pick_slot <= picked[37:32];
      pick_line <= picked[31:0];
    end
  end

  assign hazard_index = {pick_line[3:0], pick_bank};

  // Move it into the address stage. The stage refills only when empty, which
  // keeps axi_arready, a late input, away from the queues.
  assign stage_moves = stage_valid && !stage_waiting && (!axi_arvalid || axi_arready);
  assign stage_load = !stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_waiting <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= pick_valid;
      stage_waiting <= pick_valid && hazard_pending && !(free_valid && (free_entry == hazard_entry));
    end else begin
      if (stage_moves) begin
        stage_valid <= 1'b0;
      end
      if (free_valid && (free_entry == stage_wait_entry)) begin
        stage_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_bank <= pick_bank;
      stage_slot <= pick_slot;
      stage_line <= pick_line;
      stage_wait_entry <= hazard_entry;
    end
  end

  // Drive AR from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
    end else if (stage_moves) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_moves) begin
      axi_arid <= {stage_bank, stage_slot};
      axi_araddr <= {stage_line, stage_bank, 6'd0};
    end
  end

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // Capture R beats at the pins, with one more register behind for a busy lane
  always_ff @(posedge clk) begin
    if (axi_rready) begin
      r_stage_id <= axi_rid;
      r_stage_data <= axi_rdata;
      r_stage_last <= axi_rlast;
    end
  end

  assign r_offer_valid = r_hold_valid || r_stage_valid;
  assign r_offer_id = r_hold_valid ? r_hold_id : r_stage_id;
  assign r_taken = |(fill_taken & fill_valid);
  assign r_stage_moves = r_stage_valid && (!r_hold_valid || r_taken);
  assign r_hold_valid_next = r_hold_valid ? (!r_taken || r_stage_valid) : (r_stage_valid && !r_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_stage_valid <= 1'b0;
      r_hold_valid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (axi_rready) begin
        r_stage_valid <= axi_rvalid;
      end else if (r_stage_moves) begin
        r_stage_valid <= 1'b0;
      end
      r_hold_valid <= r_hold_valid_next;
      axi_rready <= !r_hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (r_stage_moves && (r_hold_valid || !r_taken)) begin
      r_hold_id <= r_stage_id;
      r_hold_data <= r_stage_data;
      r_hold_last <= r_stage_last;
    end
  end

  // Offer the oldest beat to the lane of its bank
  for (genvar b = 0; b < 4; b++) begin : g_fill
    assign fill_valid[b] = r_offer_valid && (r_offer_id[7:6] == 2'(b));
  end

  assign fill_data = r_hold_valid ? r_hold_data : r_stage_data;
  assign fill_slot = r_offer_id[5:0];
  assign fill_beat = r_hold_valid ? r_hold_last : r_stage_last;

endmodule
