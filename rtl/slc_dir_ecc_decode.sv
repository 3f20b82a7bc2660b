// Directory record check and correction

module slc_dir_ecc_decode
  import slc_pkg::*;
(
  input  logic [RECORD_BITS-1:0] record,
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

  function automatic logic [RECORD_DATA_BITS-1:0] group_mask(input int unsigned check);
    logic [RECORD_DATA_BITS-1:0] mask;
    for (int unsigned j = 0; j < RECORD_DATA_BITS; j++) begin
      mask[j] = ((position_of(j) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  logic [RECORD_DATA_BITS-1:0] raw_data;
  logic [5:0] syndrome;
  logic overall;
  logic syndrome_zero;

  assign raw_data = record[RECORD_DATA_BITS-1:0];

  // Recompute group checks
  for (genvar i = 0; i < 6; i++) begin : g_syndrome
    localparam logic [RECORD_DATA_BITS-1:0] MASK = group_mask(i);
    assign syndrome[i] = (^(raw_data & MASK)) ^ record[RECORD_CHECK_LSB + i];
  end

  assign overall = ^record;
  assign syndrome_zero = (syndrome == 6'd0);

  // Flip the data bit that the syndrome names
  for (genvar j = 0; j < RECORD_DATA_BITS; j++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(position_of(j));
    assign data[j] = raw_data[j] ^ (overall && (syndrome == POSITION));
  end

  // An odd overall sum is one error, possibly in a check bit. An even sum with a
  // non-zero syndrome is two errors.
  assign corrected = overall;
  assign uncorrectable = !overall && !syndrome_zero;

endmodule
