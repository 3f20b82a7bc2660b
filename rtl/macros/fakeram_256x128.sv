// Single-port SRAM model, 256 x 128

// Testbench access to the stored words
// A testbench names one instance by the end of its path, as the RTL spells it. A netlist
// joins its flattened levels with '/', which the match reads as '.'.
package fakeram_256x128_backdoor;

  string target = "";
  logic [7:0] address = '0;
  logic [127:0] flip_mask = '0;
  int unsigned flips = 0;
  int unsigned peeks = 0;
  int unsigned peeks_answered = 0;
  logic [127:0] peek_word = '0;

  // Drop escapes and spaces, read '/' as '.', and drop every "u_" that starts a level,
  // since a flattened netlist can name an instance u_u_data where the RTL has u_data
  function automatic string plain_path(string path);
    string plain = "";
    int i = 0;
    while (i < path.len()) begin
      if (path[i] == "/") begin
        plain = {plain, "."};
        i++;
      end else if (path[i] == "\\" || path[i] == " ") begin
        i++;
      end else if ((plain.len() == 0 || plain[plain.len() - 1] == ".") && i + 1 < path.len() &&
                   path[i] == "u" && path[i + 1] == "_") begin
        i += 2;
      end else begin
        plain = {plain, path.substr(i, i)};
        i++;
      end
    end
    return plain;
  endfunction

  function automatic bit names(string path);
    string plain = plain_path(path);
    string wanted = plain_path(target);
    int start = plain.len() - wanted.len();
    if (wanted.len() == 0 || start < 0) return 1'b0;
    if (plain.substr(start, plain.len() - 1) != wanted) return 1'b0;
    return start == 0 || plain[start - 1] == ".";
  endfunction

  // Invert the bits of mask in one word
  function automatic void flip(string macro, logic [7:0] word, logic [127:0] mask);
    target = macro;
    address = word;
    flip_mask = mask;
    flips++;
  endfunction

  // Copy one word into peek_word, and count the answer in peeks_answered
  function automatic void peek(string macro, logic [7:0] word);
    target = macro;
    address = word;
    peeks++;
  endfunction

endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  int unsigned flips_seen = 0;
  int unsigned peeks_seen = 0;

  // Read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end

    // Apply a flip asked of this instance
    if (fakeram_256x128_backdoor::flips != flips_seen) begin
      flips_seen <= fakeram_256x128_backdoor::flips;
      if (fakeram_256x128_backdoor::names($sformatf("%m"))) begin
        mem[fakeram_256x128_backdoor::address] <= mem[fakeram_256x128_backdoor::address] ^ fakeram_256x128_backdoor::flip_mask;
      end
    end
  end

  // Answer a peek asked of this instance
  always @(posedge clk) begin
    if (fakeram_256x128_backdoor::peeks != peeks_seen) begin
      peeks_seen = fakeram_256x128_backdoor::peeks;
      if (fakeram_256x128_backdoor::names($sformatf("%m"))) begin
        fakeram_256x128_backdoor::peek_word = mem[fakeram_256x128_backdoor::address];
        fakeram_256x128_backdoor::peeks_answered = fakeram_256x128_backdoor::peeks;
      end
    end
  end

endmodule
