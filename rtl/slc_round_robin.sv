// Round-robin pick

module slc_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] pointer,
  output logic [WIDTH-1:0]         grant
);

  logic [WIDTH-1:0] ahead [WIDTH];

  // Mark the requests served before each one. These masks follow from the
  // pointer alone, so a late request passes through one AND-OR only.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        ahead[i][j] = ((j - int'(pointer) + WIDTH) % WIDTH) < ((i - int'(pointer) + WIDTH) % WIDTH);
      end
    end
  end

  // Grant the first request at or after the pointer
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i] && !(|(request & ahead[i]));
    end
  end

endmodule
