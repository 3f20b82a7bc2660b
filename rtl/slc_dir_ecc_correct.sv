// Directory record correction

module slc_dir_ecc_correct
  import slc_pkg::*;
(
  input  logic [RECORD_DATA_BITS-1:0] raw_data,
  input  logic [5:0] syndrome,
  input  logic overall,
  output logic [RECORD_DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  function automatic int unsigned position_of(input int unsigned index);
    int unsigned position;
    int unsigned count;
    position = 0;
    count = 0;
    for (int unsigned candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Flip the data bit that the syndrome names
  for (genvar j = 0; j < RECORD_DATA_BITS; j++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(position_of(j));
    assign data[j] = raw_data[j] ^ (overall && (syndrome == POSITION));
  end

  // An odd overall sum is one error, possibly in a check bit. An even sum with a
  // non-zero syndrome is two errors.
  assign corrected = overall;
  assign uncorrectable = !overall && (syndrome != 6'd0);

endmodule
