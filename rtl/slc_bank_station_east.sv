// Eastbound lane station

module slc_bank_station_east (
  input  logic clk,
  input  logic scan_en,

  input  logic in_cmd_valid,
  input  logic [63:0] in_cmd,
  input  logic in_data_valid,
  input  logic [255:0] in_data,
  input  logic in_data_fill,
  input  logic [5:0] in_data_slot,
  input  logic in_data_beat,
  input  logic in_credit_memory,
  input  logic in_credit_snoop,
  input  logic in_credit_writeback,
  input  logic in_rst_n,

  output logic out_cmd_valid,
  output logic [63:0] out_cmd,
  output logic out_data_valid,
  output logic [255:0] out_data,
  output logic out_data_fill,
  output logic [5:0] out_data_slot,
  output logic out_data_beat,
  output logic out_credit_memory,
  output logic out_credit_snoop,
  output logic out_credit_writeback,
  output logic out_rst_n,
  output logic station_rst_n
);

  logic command_clk;
  logic data_clk;

  // Register the lane reset twice, so the pin has a register of its own
  always_ff @(posedge clk) begin
    out_rst_n <= in_rst_n;
    station_rst_n <= in_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      out_cmd_valid <= 1'b0;
      out_data_valid <= 1'b0;
      out_credit_memory <= 1'b0;
      out_credit_snoop <= 1'b0;
      out_credit_writeback <= 1'b0;
    end else begin
      out_cmd_valid <= in_cmd_valid;
      out_data_valid <= in_data_valid;
      out_credit_memory <= in_credit_memory;
      out_credit_snoop <= in_credit_snoop;
      out_credit_writeback <= in_credit_writeback;
    end
  end

  // Load payloads only with their valid
  slc_clock_gate u_command_gate (
    .clk(clk),
    .enable(in_cmd_valid || !station_rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  slc_clock_gate u_data_gate (
    .clk(clk),
    .enable(in_data_valid || !station_rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge command_clk) begin
    out_cmd <= in_cmd;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
    out_data_fill <= in_data_fill;
    out_data_slot <= in_data_slot;
    out_data_beat <= in_data_beat;
  end

endmodule
