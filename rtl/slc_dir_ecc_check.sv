// Directory record syndrome

module slc_dir_ecc_check
  import slc_pkg::*;
(
  input  logic [RECORD_BITS-1:0] record,
  output logic [5:0] syndrome,
  output logic overall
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

  // Recompute group checks
  for (genvar i = 0; i < 6; i++) begin : g_syndrome
    localparam logic [RECORD_DATA_BITS-1:0] MASK = group_mask(i);
    assign syndrome[i] = (^(record[RECORD_DATA_BITS-1:0] & MASK)) ^ record[RECORD_CHECK_LSB + i];
  end

  assign overall = ^record;

endmodule
