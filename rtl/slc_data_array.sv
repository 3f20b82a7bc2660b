// Cache data macros

module slc_data_array
  import slc_pkg::*;
(
  input  logic clk,

  input  logic hit_first_valid,
  input  logic [2:0] hit_first_way,
  input  logic [CACHE_SET_BITS-1:0] hit_first_set,
  input  logic hit_second_valid,
  input  logic [2:0] hit_second_way,
  input  logic [CACHE_SET_BITS-1:0] hit_second_set,
  output logic [255:0] hit_data,

  input  logic sequencer_valid,
  input  logic [2:0] sequencer_way,
  input  logic [CACHE_SET_BITS:0] sequencer_address,
  input  logic sequencer_write_low,
  input  logic sequencer_write_high,
  input  logic [255:0] sequencer_data,
  output logic sequencer_grant,
  output logic [255:0] sequencer_read_data
);

  logic [255:0] pair_data [8];
  logic [2:0] hit_way_q;
  logic [2:0] sequencer_way_q;
  logic sequencer_blocked;

  // Hits own their way pair in both beats
  assign sequencer_blocked = (hit_first_valid && (hit_first_way == sequencer_way)) ||
                             (hit_second_valid && (hit_second_way == sequencer_way));
  assign sequencer_grant = sequencer_valid && !sequencer_blocked;

  for (genvar w = 0; w < 8; w++) begin : g_pair
    logic hit_first;
    logic hit_second;
    logic from_sequencer;
    logic [CACHE_SET_BITS:0] address;

    assign hit_first = hit_first_valid && (hit_first_way == w[2:0]);
    assign hit_second = hit_second_valid && (hit_second_way == w[2:0]);
    assign from_sequencer = sequencer_grant && (sequencer_way == w[2:0]);
    assign address = hit_first ? {hit_first_set, 1'b0} :
                     hit_second ? {hit_second_set, 1'b1} : sequencer_address;

    slc_sram_256x128 u_low (
      .clk(clk),
      .ce(hit_first || hit_second || from_sequencer),
      .we(from_sequencer && sequencer_write_low),
      .addr(address),
      .wdata(sequencer_data[127:0]),
      .rdata(pair_data[w][127:0])
    );

    slc_sram_256x128 u_high (
      .clk(clk),
      .ce(hit_first || hit_second || from_sequencer),
      .we(from_sequencer && sequencer_write_high),
      .addr(address),
      .wdata(sequencer_data[255:128]),
      .rdata(pair_data[w][255:128])
    );
  end

  always_ff @(posedge clk) begin
    if (hit_first_valid) begin
      hit_way_q <= hit_first_way;
    end else if (hit_second_valid) begin
      hit_way_q <= hit_second_way;
    end
    if (sequencer_grant) begin
      sequencer_way_q <= sequencer_way;
    end
  end

  assign hit_data = pair_data[hit_way_q];
  assign sequencer_read_data = pair_data[sequencer_way_q];

endmodule
