// Westbound lane station

module slc_bank_station_west (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  input  logic in_rsp_valid,
  input  logic [2:0] in_rsp_kind,
  input  logic in_rsp_port,
  input  logic [7:0] in_rsp_id,
  input  logic in_rsp_beat,
  input  logic [255:0] in_rsp_data,
  input  logic in_mem_valid,
  input  logic in_mem_write,
  input  logic [31:0] in_mem_line,
  input  logic [5:0] in_mem_slot,
  input  logic in_snp_valid,
  input  logic [31:0] in_snp_line,
  input  logic [15:0] in_snp_targets,
  input  logic [5:0] in_snp_slot,
  input  logic in_credit,
  input  logic [1:0] in_return_request,
  input  logic in_victim_request,
  input  logic in_ready,
  input  logic [8:0] in_event,
  input  logic [10:0] in_ecc_record,

  output logic out_rsp_valid,
  output logic [2:0] out_rsp_kind,
  output logic out_rsp_port,
  output logic [7:0] out_rsp_id,
  output logic out_rsp_beat,
  output logic [255:0] out_rsp_data,
  output logic out_mem_valid,
  output logic out_mem_write,
  output logic [31:0] out_mem_line,
  output logic [5:0] out_mem_slot,
  output logic out_snp_valid,
  output logic [31:0] out_snp_line,
  output logic [15:0] out_snp_targets,
  output logic [5:0] out_snp_slot,
  output logic out_credit,
  output logic [1:0] out_return_request,
  output logic out_victim_request,
  output logic out_ready,
  output logic [8:0] out_event,
  output logic [10:0] out_ecc_record
);

  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rsp_valid <= 1'b0;
      out_mem_valid <= 1'b0;
      out_snp_valid <= 1'b0;
      out_credit <= 1'b0;
      out_return_request <= '0;
      out_victim_request <= 1'b0;
      out_ready <= 1'b0;
      out_event <= '0;
    end else begin
      out_rsp_valid <= in_rsp_valid;
      out_mem_valid <= in_mem_valid;
      out_snp_valid <= in_snp_valid;
      out_credit <= in_credit;
      out_return_request <= in_return_request;
      out_victim_request <= in_victim_request;
      out_ready <= in_ready;
      out_event <= in_event;
    end
  end

  // Load the response data bus only with its valid
  slc_clock_gate u_response_gate (
    .clk(clk),
    .enable(in_rsp_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    out_rsp_kind <= in_rsp_kind;
    out_rsp_port <= in_rsp_port;
    out_rsp_id <= in_rsp_id;
    out_rsp_beat <= in_rsp_beat;
    out_rsp_data <= in_rsp_data;
  end

  always_ff @(posedge clk) begin
    out_mem_write <= in_mem_write;
    out_mem_line <= in_mem_line;
    out_mem_slot <= in_mem_slot;
    out_snp_line <= in_snp_line;
    out_snp_targets <= in_snp_targets;
    out_snp_slot <= in_snp_slot;
    out_ecc_record <= in_ecc_record;
  end

endmodule
