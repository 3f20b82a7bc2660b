// Round-robin pick

module slc_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] pointer,
  output logic [WIDTH-1:0]         grant
);

  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] chosen;

  // Prefer requests at or above the pointer
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper_mask[i] = (i >= int'(pointer));
    end
  end

  assign upper_request = request & upper_mask;
  assign chosen = (|upper_request) ? upper_request : request;

  // Keep the lowest set bit
  assign grant = chosen & (~chosen + 1'b1);

endmodule
