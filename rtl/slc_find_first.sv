// Lowest set bit

module slc_find_first #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [WIDTH-1:0] onehot,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] below;

  // Build the prefix OR in log steps
  always_comb begin
    logic [WIDTH-1:0] prefix;
    prefix = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    below = prefix << 1;
  end

  assign onehot = request & ~below;
  assign found = |request;

  // Encode the one-hot vector
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_BITS{onehot[i]}} & INDEX_BITS'(i));
    end
  end

endmodule
