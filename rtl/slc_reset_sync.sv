// Reset synchronizer

module slc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once and release on the second edge. These two stages stay
  // off the scan chains because their reset is asynchronous.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign reset_n_out = sync_stage2;

endmodule
