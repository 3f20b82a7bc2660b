// Directory write buffer

module slc_dir_write_buffer
  import slc_pkg::*;
#(
  parameter int DEPTH = LOOKUP_CREDITS + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic push_replay,
  input  logic [DIR_SET_BITS-1:0] push_set,
  input  logic [8*RECORD_BITS-1:0] push_data,

  input  logic [DIR_SET_BITS-1:0] lookup_set,
  output logic bypass_hit,
  output logic [8*RECORD_BITS-1:0] bypass_data,

  input  logic drain_allowed,
  output logic drain_write,
  output logic [DIR_SET_BITS-1:0] drain_set,
  output logic [8*RECORD_BITS-1:0] drain_data,
  output logic entry_retired,
  output logic replay_retired
);

  // Check only once a reset has acted, because a random start state is no state of the design
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] from_replay;
  logic [DIR_SET_BITS-1:0] set_of [DEPTH];
  logic [8*RECORD_BITS-1:0] data_of [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic head_valid;
  logic head_live;
  logic pop;
  logic [DEPTH-1:0] same_set;
  logic [DEPTH-1:0] lookup_match;

  logic [DEPTH-1:0] at_head;
  logic [DEPTH-1:0] at_tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_pointer
    assign at_head[i] = read_pointer == POINTER_BITS'(i);
    assign at_tail[i] = write_pointer == POINTER_BITS'(i);
  end

  assign head_valid = |(valid & at_head);
  assign head_live = |(live & at_head);

  // Retire the head when the macros are free, or at once if a newer write replaced it
  assign pop = head_valid && (!head_live || drain_allowed);
  assign drain_write = head_valid && head_live && drain_allowed;
  always_comb begin
    drain_set = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (at_head[i]) begin
        drain_set = drain_set | set_of[i];
        drain_data = drain_data | data_of[i];
      end
    end
  end
  assign entry_retired = pop && !(|(from_replay & at_head));
  assign replay_retired = pop && (|(from_replay & at_head));

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign same_set[i] = valid[i] && live[i] && (set_of[i] == push_set);
    assign lookup_match[i] = valid[i] && live[i] && (set_of[i] == lookup_set);
  end

  // Select the one live entry of the set
  always_comb begin
    bypass_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bypass_data = bypass_data | ({8*RECORD_BITS{lookup_match[i]}} & data_of[i]);
    end
  end
  assign bypass_hit = |lookup_match;

  // Track valid and live flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      live <= '0;
      from_replay <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      valid <= (valid & ~(pop ? at_head : '0)) | (push_valid ? at_tail : '0);
      live <= (live & ~(push_valid ? same_set : '0)) | (push_valid ? at_tail : '0);
      if (push_valid) begin
        from_replay <= (from_replay & ~at_tail) | (push_replay ? at_tail : '0);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // Store entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = (push_valid && at_tail[i]) || !rst_n;

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [DIR_SET_BITS-1:0] stored_set;
    logic [8*RECORD_BITS-1:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_set <= push_set;
      stored_data <= push_data;
    end

    assign set_of[i] = stored_set;
    assign data_of[i] = stored_data;
  end

  // The credit count bounds the buffer, so a push never meets a full buffer
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) push_valid |-> !(|(valid & at_tail)) || pop && (read_pointer == write_pointer));
`endif

endmodule
