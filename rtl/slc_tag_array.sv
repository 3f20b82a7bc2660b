// Cache tag macros

module slc_tag_array
  import slc_pkg::*;
(
  input  logic clk,

  input  logic clear_valid,
  input  logic [CACHE_SET_BITS-2:0] clear_address,

  input  logic lookup_valid,
  input  logic [CACHE_SET_BITS-1:0] lookup_set,

  input  logic sequencer_valid,
  input  logic sequencer_write,
  input  logic [CACHE_SET_BITS-1:0] sequencer_set,
  input  logic [255:0] sequencer_data,
  output logic sequencer_grant,

  output logic [255:0] read_data,
  output logic [7:0] read_parity
);

  logic [CACHE_SET_BITS-1:0] access_set;
  logic [1:0] enable;
  logic access_write;
  logic [255:0] macro_data [2];
  logic [7:0] macro_parity [2];
  logic selected_macro;

  // Lookups come first, sequencer accesses take the free cycles
  assign sequencer_grant = sequencer_valid && !lookup_valid && !clear_valid;
  assign access_set = lookup_valid ? lookup_set : sequencer_set;
  assign access_write = clear_valid || (sequencer_grant && sequencer_write);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign enable[m] = clear_valid || ((lookup_valid || sequencer_grant) && (access_set[CACHE_SET_BITS-1] == m[0]));

    slc_sram_64x256 u_sram (
      .clk(clk),
      .ce(enable[m]),
      .we(access_write),
      .addr(clear_valid ? clear_address : access_set[CACHE_SET_BITS-2:0]),
      .wdata(clear_valid ? 256'd0 : sequencer_data),
      .rdata(macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (lookup_valid || sequencer_grant) begin
      selected_macro <= access_set[CACHE_SET_BITS-1];
    end
  end

  assign read_data = macro_data[selected_macro];

  // Take the parity of each entry before the macro select, so it does not wait for it
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 8; w++) begin
        macro_parity[m][w] = ^macro_data[m][32*w +: 32];
      end
    end
  end

  assign read_parity = macro_parity[selected_macro];

endmodule
