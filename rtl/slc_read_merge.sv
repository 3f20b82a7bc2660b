// Port read-data register

module slc_read_merge
  import slc_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic [3:0]          lane_select,
  input  logic                local_error,
  input  logic [7:0]          error_id,

  input  logic [3:0]          rsp_valid,
  input  logic [3:0][2:0]     rsp_kind,
  input  logic [3:0]          rsp_port,
  input  logic [3:0][7:0]     rsp_id,
  input  logic [3:0]          rsp_is_data,
  input  logic [3:0]          rsp_last,
  input  logic [3:0][255:0]   rsp_data,

  output logic                rd_valid,
  output logic [1:0]          rd_resp,
  output logic [7:0]          rd_id,
  output logic                rd_last,
  output logic [255:0]        rd_data
);

  logic [3:0]   taken;
  logic [2:0]   kind;
  logic [7:0]   id;
  logic [255:0] data;
  logic [255:0] beat_data;
  logic [3:0]   beat_is_data;

  // Take the lane that holds this cycle's slot. The select is known from the
  // issue, so only an AND-OR stands between the partition pins and the
  // register.
  always_comb begin
    kind = '0;
    id = '0;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      taken[k] = lane_select[k] && rsp_valid[k];
      kind = kind | ({3{lane_select[k]}} & rsp_kind[k]);
      id = id | ({8{lane_select[k]}} & rsp_id[k]);
      data = data | ({256{lane_select[k]}} & rsp_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= local_error || (|taken);
    end
  end

  always_ff @(posedge clk) begin
    rd_resp <= local_error ? RSP_ERROR : kind[1:0];
    rd_id <= local_error ? error_id : id;
    rd_last <= local_error || (|(lane_select & rsp_last));
  end

  // Zero the data after the register, in 64-bit groups that each have a
  // registered flag of their own, so that the decode of the kind stays off
  // the partition pins' path. The flags leave rsp_valid out, because rd_data
  // does not matter while rd_valid is low.
  always_ff @(posedge clk) begin
    beat_data <= data;
  end

  for (genvar g = 0; g < 4; g++) begin : g_data
    always_ff @(posedge clk) begin
      beat_is_data[g] <= |(lane_select & rsp_is_data);
    end

    assign rd_data[64 * g +: 64] = {64{beat_is_data[g]}} & beat_data[64 * g +: 64];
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

  // A bank answers only in a slot that the top reserved for it
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) (|taken) |-> (kind != LANE_VICTIM));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) (|(taken & (rsp_port ^ {4{PORT}}))) == 1'b0);

endmodule
