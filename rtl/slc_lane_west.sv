// Westbound lane capture

module slc_lane_west (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        mem_valid,
  input  logic        mem_write,
  input  logic [31:0] mem_line,
  input  logic [5:0]  mem_slot,
  input  logic        snp_valid,
  input  logic [31:0] snp_line,
  input  logic [15:0] snp_targets,
  input  logic [5:0]  snp_slot,
  input  logic        credit,
  input  logic [1:0]  return_request,
  input  logic        victim_request,
  input  logic        ready,
  input  logic [8:0]  event_pulse,
  input  logic [10:0] ecc_record,

  output logic        mem_valid_q,
  output logic        mem_write_q,
  output logic [31:0] mem_line_q,
  output logic [5:0]  mem_slot_q,
  output logic        snp_valid_q,
  output logic [31:0] snp_line_q,
  output logic [15:0] snp_targets_q,
  output logic [5:0]  snp_slot_q,
  output logic        credit_q,
  output logic [1:0]  return_request_q,
  output logic        victim_request_q,
  output logic        ready_q,
  output logic [8:0]  event_q,
  output logic [10:0] ecc_record_q
);

  // Register the controls at the partition edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_valid_q <= 1'b0;
      snp_valid_q <= 1'b0;
      credit_q <= 1'b0;
      return_request_q <= '0;
      victim_request_q <= 1'b0;
      ready_q <= 1'b0;
      event_q <= '0;
    end else begin
      mem_valid_q <= mem_valid;
      snp_valid_q <= snp_valid;
      credit_q <= credit;
      return_request_q <= return_request;
      victim_request_q <= victim_request;
      ready_q <= ready;
      event_q <= event_pulse;
    end
  end

  // Register the fields that travel with them
  always_ff @(posedge clk) begin
    mem_write_q <= mem_write;
    mem_line_q <= mem_line;
    mem_slot_q <= mem_slot;
    snp_line_q <= snp_line;
    snp_targets_q <= snp_targets;
    snp_slot_q <= snp_slot;
    ecc_record_q <= ecc_record;
  end

endmodule
