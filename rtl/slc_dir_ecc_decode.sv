// Directory record check and correction

module slc_dir_ecc_decode
  import slc_pkg::*;
(
  input  logic [RECORD_BITS-1:0] record,
  output logic [RECORD_DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [5:0] syndrome;
  logic overall;

  slc_dir_ecc_check u_check (
    .record(record),
    .syndrome(syndrome),
    .overall(overall)
  );

  slc_dir_ecc_correct u_correct (
    .raw_data(record[RECORD_DATA_BITS-1:0]),
    .syndrome(syndrome),
    .overall(overall),
    .data(data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

endmodule
