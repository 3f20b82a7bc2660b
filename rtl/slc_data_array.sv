// Cache data macros

module slc_data_array
  import slc_pkg::*;
(
  input  logic clk,

  input  logic [7:0] hit_first_ways,
  input  logic [CACHE_SET_BITS-1:0] hit_first_set,
  input  logic [7:0] hit_second_ways,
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
  logic [2:0] hit_first_index;
  logic [2:0] hit_second_index;

  // Hits own their way pair in both beats
  // A macro enable does not wait for the grant: where a hit and the sequencer meet, the
  // hit sets the address and the sequencer's write is dropped.
  assign sequencer_grant = sequencer_valid && !(|((hit_first_ways | hit_second_ways) & (8'd1 << sequencer_way)));

  for (genvar w = 0; w < 8; w++) begin : g_pair
    logic hit_first;
    logic hit_second;
    logic from_sequencer;
    logic sequencer_write;
    logic [CACHE_SET_BITS:0] address;

    assign hit_first = hit_first_ways[w];
    assign hit_second = hit_second_ways[w];
    assign from_sequencer = sequencer_valid && (sequencer_way == w[2:0]);
    assign sequencer_write = from_sequencer && !hit_first && !hit_second;
    assign address = hit_first ? {hit_first_set, 1'b0} :
                     hit_second ? {hit_second_set, 1'b1} : sequencer_address;

    slc_sram_256x128 u_low (
      .clk(clk),
      .ce(hit_first || hit_second || from_sequencer),
      .we(sequencer_write && sequencer_write_low),
      .addr(address),
      .wdata(sequencer_data[127:0]),
      .rdata(pair_data[w][127:0])
    );

    slc_sram_256x128 u_high (
      .clk(clk),
      .ce(hit_first || hit_second || from_sequencer),
      .we(sequencer_write && sequencer_write_high),
      .addr(address),
      .wdata(sequencer_data[255:128]),
      .rdata(pair_data[w][255:128])
    );
  end

  // Register the way of the beat for the output select
  always_comb begin
    hit_first_index = '0;
    hit_second_index = '0;
    for (int w = 7; w >= 0; w--) begin
      if (hit_first_ways[w]) begin
        hit_first_index = 3'(w);
      end
      if (hit_second_ways[w]) begin
        hit_second_index = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|hit_first_ways) begin
      hit_way_q <= hit_first_index;
    end else if (|hit_second_ways) begin
      hit_way_q <= hit_second_index;
    end
    if (sequencer_grant) begin
      sequencer_way_q <= sequencer_way;
    end
  end

  assign hit_data = pair_data[hit_way_q];
  assign sequencer_read_data = pair_data[sequencer_way_q];

endmodule
