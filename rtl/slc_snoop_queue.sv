// Back-invalidation queue

module slc_snoop_queue
  import slc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       bank_snp_valid,
  input  logic [3:0][31:0] bank_snp_line,
  input  logic [3:0][15:0] bank_snp_targets,
  input  logic [3:0][5:0]  bank_snp_slot,
  output logic [3:0]       credit_snoop,

  output logic             snp_valid,
  input  logic             snp_ready,
  output logic [63:0]      snp_payload
);

  localparam int ENTRY_BITS = 32 + 16 + 6;

  logic [3:0]                 not_empty;
  logic [3:0][ENTRY_BITS-1:0] head;
  logic [3:0]                 pick;
  logic [3:0]                 pop;
  logic [1:0]                 pointer;
  logic                       load;
  logic [ENTRY_BITS-1:0]      picked;
  logic [1:0]                 picked_bank;
  logic                       next_valid;
  logic [63:0]                next_payload;

  // Queue each bank's back-invalidations under its snoop credits
  for (genvar b = 0; b < 4; b++) begin : g_bank
    slc_queue #(.WIDTH(ENTRY_BITS), .DEPTH(SNOOP_CREDITS)) u_queue (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (bank_snp_valid[b]),
      .push_data ({bank_snp_slot[b], bank_snp_targets[b], bank_snp_line[b]}),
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

  // Refill the next register only while it is empty, so that snp_ready,
  // which arrives late, reaches no further than the output register.
  assign pop = next_valid ? 4'b0 : pick;
  assign credit_snoop = pop;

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      pointer <= '0;
    end else if (!next_valid) begin
      next_valid <= |not_empty;
      if (|not_empty) begin
        pointer <= picked_bank + 2'd1;
      end
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_payload[SNP_LINE_LSB +: 34] <= {picked[31:0], picked_bank};
      next_payload[SNP_TARGETS_LSB +: 16] <= picked[47:32];
      next_payload[SNP_ID_LSB +: 8] <= {picked_bank, picked[53:48]};
      next_payload[63:58] <= '0;
    end
  end

  // Drive the channel from the output register
  assign load = !snp_valid || snp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snp_valid <= 1'b0;
    end else if (load) begin
      snp_valid <= next_valid;
    end
  end

  // A read beat crosses one register on its way to the port. A
  // back-invalidation crosses four, so it always leaves after the read data
  // of the same line that its bank sent earlier.
  always_ff @(posedge clk) begin
    if (load) begin
      snp_payload <= next_payload;
    end
  end

endmodule
