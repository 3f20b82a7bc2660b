// Directory record check-bit encoder

module slc_dir_ecc_encode
  import slc_pkg::*;
(
  input  logic [RECORD_DATA_BITS-1:0] data,
  output logic [RECORD_BITS-1:0] record
);

  // Data bit j sits at the j-th codeword position that is not a power of two.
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

  // A data bit reaches the overall parity once directly and once through each group
  // check that covers it, so only bits in an even number of groups count.
  function automatic logic [RECORD_DATA_BITS-1:0] parity_mask();
    logic [RECORD_DATA_BITS-1:0] mask;
    for (int unsigned j = 0; j < RECORD_DATA_BITS; j++) begin
      mask[j] = !(^6'(position_of(j)));
    end
    return mask;
  endfunction

  localparam logic [RECORD_DATA_BITS-1:0] PARITY_MASK = parity_mask();

  logic [5:0] check_bits;

  // Form group checks
  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [RECORD_DATA_BITS-1:0] MASK = group_mask(i);
    assign check_bits[i] = ^(data & MASK);
  end

  // Add overall parity
  assign record[RECORD_DATA_BITS-1:0] = data;
  assign record[RECORD_CHECK_LSB +: 6] = check_bits;
  assign record[RECORD_BITS-1] = ^(data & PARITY_MASK);

endmodule
