// Fill buffer register files

module slc_fill_buffer (
  input  logic clk,

  input  logic lane_write,
  input  logic [5:0] lane_slot,
  input  logic lane_beat,
  input  logic [255:0] lane_data,

  input  logic sequencer_write,
  input  logic [5:0] sequencer_write_slot,
  input  logic sequencer_write_beat,
  input  logic [255:0] sequencer_write_data,
  output logic sequencer_write_grant,

  input  logic response_read,
  input  logic [5:0] response_slot,
  input  logic response_beat,

  input  logic sequencer_read,
  input  logic [5:0] sequencer_read_slot,
  input  logic sequencer_read_beat,
  output logic sequencer_read_grant,

  output logic [255:0] read_data
);

  logic write_enable;
  logic [6:0] write_address;
  logic [255:0] write_data;
  logic read_enable;
  logic [6:0] read_address;

  // Lane beats cannot wait, the sequencer takes the free cycles
  assign sequencer_write_grant = sequencer_write && !lane_write;
  assign write_enable = lane_write || sequencer_write;
  assign write_address = lane_write ? {lane_slot, lane_beat} : {sequencer_write_slot, sequencer_write_beat};
  assign write_data = lane_write ? lane_data : sequencer_write_data;

  assign sequencer_read_grant = sequencer_read && !response_read;
  assign read_enable = response_read || sequencer_read;
  assign read_address = response_read ? {response_slot, response_beat} : {sequencer_read_slot, sequencer_read_beat};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    slc_regfile_128x64 u_regfile (
      .clk(clk),
      .write_enable(write_enable),
      .write_addr(write_address),
      .write_data(write_data[64*m +: 64]),
      .read_enable(read_enable),
      .read_addr(read_address),
      .read_data(read_data[64*m +: 64])
    );
  end

endmodule
