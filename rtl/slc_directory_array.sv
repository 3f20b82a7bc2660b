// Directory macros and write buffer

module slc_directory_array
  import slc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic clear_valid,
  input  logic [DIR_SET_BITS-1:0] clear_set,

  input  logic read_valid,
  input  logic [DIR_SET_BITS-1:0] read_set,
  output logic [8*RECORD_BITS-1:0] read_data,
  output logic [8*6-1:0] read_syndrome,
  output logic [7:0] read_overall,
  output logic read_from_macro,

  input  logic write_valid,
  input  logic write_replay,
  input  logic [DIR_SET_BITS-1:0] write_set,
  input  logic [8*RECORD_BITS-1:0] write_data,

  output logic write_retired,
  output logic replay_retired
);

  logic [DIR_SET_BITS-1:0] lookup_set;
  logic bypass_hit;
  logic [8*RECORD_BITS-1:0] bypass_data;
  logic drain_write;
  logic [DIR_SET_BITS-1:0] drain_set;
  logic [8*RECORD_BITS-1:0] drain_data;
  logic [8*RECORD_BITS-1:0] macro_data;
  logic macro_enable;
  logic macro_write;
  logic [DIR_SET_BITS-1:0] macro_address;
  logic [8*RECORD_BITS-1:0] macro_write_data;
  logic newest_is_push;

  slc_dir_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(write_valid),
    .push_replay(write_replay),
    .push_set(write_set),
    .push_data(write_data),
    .lookup_set(lookup_set),
    .bypass_hit(bypass_hit),
    .bypass_data(bypass_data),
    .drain_allowed(!read_valid && !clear_valid),
    .drain_write(drain_write),
    .drain_set(drain_set),
    .drain_data(drain_data),
    .entry_retired(write_retired),
    .replay_retired(replay_retired)
  );

  // Share the port between lookups, drains and clearing
  assign macro_enable = read_valid || clear_valid || drain_write;
  assign macro_write = clear_valid || (!read_valid && drain_write);
  assign macro_address = clear_valid ? clear_set : read_valid ? read_set : drain_set;
  assign macro_write_data = clear_valid ? '0 : drain_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    slc_sram_256x128 u_sram (
      .clk(clk),
      .ce(macro_enable),
      .we(macro_write),
      .addr(macro_address),
      .wdata(macro_write_data[128*m +: 128]),
      .rdata(macro_data[128*m +: 128])
    );
  end

  always_ff @(posedge clk) begin
    lookup_set <= read_set;
  end

  // Forward the newest contents of the set
  // A write that is pushed in this cycle comes from the lookup four ahead and is
  // newer than any buffer entry of the set.
  assign newest_is_push = write_valid && (write_set == lookup_set);
  assign read_data = newest_is_push ? write_data : bypass_hit ? bypass_data : macro_data;

  // Check the macro words here, where the macro leaves time for it. Forwarded words
  // were encoded by the lookup and carry no error, so the lookup ignores their checks.
  for (genvar w = 0; w < 8; w++) begin : g_check
    slc_dir_ecc_check u_check (
      .record(macro_data[RECORD_BITS*w +: RECORD_BITS]),
      .syndrome(read_syndrome[6*w +: 6]),
      .overall(read_overall[w])
    );
  end

  assign read_from_macro = !newest_is_push && !bypass_hit;

endmodule
