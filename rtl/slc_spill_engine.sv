// Directory spill engine

module slc_spill_engine
  import slc_pkg::*;
#(
  parameter int ENTRIES = TRANSACTION_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,

  // Victim records from the lookup pipeline
  input  logic spill_valid,
  input  logic [DIR_SET_BITS-1:0] spill_set,
  input  logic [2:0] spill_way,
  input  logic [RECORD_DATA_BITS-1:0] spill_record,
  input  logic spill_occupied,
  input  logic [PARTIAL_TAG_BITS-1:0] spill_partial,
  output logic tracker_available,
  output logic [2:0] tracker_candidate,

  // Address registers, matched like table entries
  output logic [SPILL_TRACKERS-1:0] tracker_valid,
  output logic [LOCAL_LINE_BITS-1:0] tracker_line [SPILL_TRACKERS],
  output logic [SPILL_TRACKERS-1:0] tracker_partial_valid,
  output logic [DIR_SET_BITS-1:0] tracker_set [SPILL_TRACKERS],
  output logic [PARTIAL_TAG_BITS-1:0] tracker_partial [SPILL_TRACKERS],
  output logic [SPILL_TRACKERS-1:0] tracker_freed,
  output logic [SPILL_TRACKERS-1:0] tracker_busy,
  output logic [DIR_SET_BITS-1:0] tracker_moving_set [SPILL_TRACKERS],
  input  logic [ENTRIES-1:0] entry_freed,
  input  logic [3:0] join_source,
  input  logic [LOCAL_LINE_BITS-1:0] join_line,
  output logic [SPILL_TRACKERS-1:0] joinable,
  input  logic [SPILL_TRACKERS-1:0] join_trackers,
  input  logic [5:0] join_writer,

  // Back-invalidations
  output logic [SPILL_TRACKERS-1:0] snoop_request,
  output logic [15:0] snoop_targets [SPILL_TRACKERS],
  input  logic [SPILL_TRACKERS-1:0] snoop_sent,
  input  logic ack_valid,
  input  logic [5:0] ack_slot,
  input  logic ack_data,
  input  logic ack_pending,

  // Sequencer operations
  output logic [SPILL_TRACKERS-1:0] op_request,
  input  logic [SPILL_TRACKERS-1:0] op_accept,
  input  logic [2:0] query_tracker,
  output logic query_install,
  output logic [DIR_SET_BITS-1:0] query_set,
  output logic [2:0] query_way,
  output logic [RECORD_DATA_BITS-1:0] query_record,
  output logic [LOCAL_LINE_BITS-1:0] query_line,
  input  logic [SPILL_TRACKERS-1:0] done_trackers,
  input  logic spill_write_waiting,
  input  logic reserve,
  output logic all_free,
  input  logic assign_valid,
  input  logic [2:0] assign_tracker,
  input  logic [LOCAL_LINE_BITS-1:0] assign_line,
  input  logic [15:0] assign_targets,
  input  logic [ENTRIES-1:0] probe_match
);

  // Check only once a reset has acted, because a random start state is no state of the design
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The probe is made two cycles before its assignment arrives
  logic [ENTRIES-1:0] probe_first;
  logic [ENTRIES-1:0] assign_deps;

  always_ff @(posedge clk) begin
    probe_first <= probe_match & ~entry_freed;
    assign_deps <= probe_first & ~entry_freed;
  end

  logic [SPILL_TRACKERS-1:0] busy;
  logic [SPILL_TRACKERS-1:0] spilling;
  logic [SPILL_TRACKERS-1:0] addressed;
  logic [SPILL_TRACKERS-1:0] sent;
  logic [SPILL_TRACKERS-1:0] acked;
  logic [SPILL_TRACKERS-1:0] ack_was_pending;
  logic [SPILL_TRACKERS-1:0] install;
  logic [SPILL_TRACKERS-1:0] joined;
  logic [SPILL_TRACKERS-1:0] op_pending;
  logic [DIR_SET_BITS-1:0] set_of [SPILL_TRACKERS];
  logic [SPILL_TRACKERS-1:0] occupied;
  logic [PARTIAL_TAG_BITS-1:0] partial_of [SPILL_TRACKERS];
  logic [2:0] way_of [SPILL_TRACKERS];
  logic [RECORD_DATA_BITS-1:0] record_of [SPILL_TRACKERS];
  logic [15:0] targets_of [SPILL_TRACKERS];
  logic [ENTRIES-1:0] deps_of [SPILL_TRACKERS];
  logic [SPILL_TRACKERS-1:0] retire;
  logic [LOCAL_LINE_BITS-1:0] line_of [SPILL_TRACKERS];

  // Progress of each tracker
  for (genvar t = 0; t < SPILL_TRACKERS; t++) begin : g_progress
    logic deps_clear;
    assign deps_clear = deps_of[t] == '0;
    assign tracker_valid[t] = busy[t] && addressed[t];
    assign tracker_partial_valid[t] = busy[t] && spilling[t] && occupied[t] && !addressed[t];
    assign tracker_set[t] = set_of[t];
    assign tracker_moving_set[t] = addressed[t] ? line_of[t][DIR_SET_BITS-1:0] : set_of[t];
    assign tracker_partial[t] = partial_of[t];
    assign snoop_request[t] = busy[t] && addressed[t] && deps_clear && !sent[t] && !spilling[t];
    assign snoop_targets[t] = targets_of[t];
    assign op_request[t] = busy[t] && !op_pending[t] && (spilling[t] || install[t]) && !spill_write_waiting;
    assign retire[t] = busy[t] && !spilling[t] && !install[t] && !op_pending[t] && (!addressed[t] || acked[t]) &&
                       deps_clear && !(acked[t] && ack_was_pending[t] && !joined[t]);
    // A writeback of a displaced line joins by its line, or by set and partial tag while
    // the line is still unknown, because it can never wait for the tracker itself.
    assign joinable[t] = busy[t] &&
                         ((addressed[t] && (line_of[t] == join_line) && targets_of[t][join_source] &&
                           (!acked[t] || ack_was_pending[t])) ||
                          (spilling[t] && occupied[t] && !addressed[t] &&
                           (join_line[DIR_SET_BITS-1:0] == set_of[t]) &&
                           (join_line[DIR_SET_BITS +: PARTIAL_TAG_BITS] == partial_of[t])));
  end

  assign tracker_freed = retire;
  assign tracker_busy = busy;
  assign all_free = (busy == '0) && !spill_valid;

  // Free tracker for the next victim
  logic [SPILL_TRACKERS-1:0] free_onehot;
  logic [2:0] free_index;
  logic free_found;
  logic [SPILL_TRACKERS-1:0] candidate_onehot;
  logic [2:0] candidate;

  slc_find_first #(.WIDTH(SPILL_TRACKERS), .INDEX_BITS(3)) u_free (
    .request(~busy),
    .found(free_found),
    .onehot(free_onehot),
    .index(free_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_onehot <= '0;
    end else begin
      candidate_onehot <= free_found ? free_onehot : '0;
    end
    candidate <= free_index;
  end

  assign tracker_candidate = candidate;

  // A tracker taken in the cycle before is still the candidate, so check it is free.
  // A victim or an assignment still on its way in blocks the next victim for a cycle,
  // because either can make the candidate busy at the end of this cycle.
  assign tracker_available = |(candidate_onehot & ~busy) && !reserve && !spill_valid && !assign_valid;

  // Parameters of the operation the sequencer is starting
  assign query_install = install[query_tracker];
  assign query_set = set_of[query_tracker];
  assign query_way = way_of[query_tracker];
  assign query_record = record_of[query_tracker];
  assign query_line = tracker_line[query_tracker];

  for (genvar t = 0; t < SPILL_TRACKERS; t++) begin : g_line
    assign tracker_line[t] = line_of[t];
  end

  // Tracker updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      op_pending <= '0;
    end else begin
      for (int t = 0; t < SPILL_TRACKERS; t++) begin
        if (retire[t]) begin
          busy[t] <= 1'b0;
        end
        if (op_accept[t]) begin
          op_pending[t] <= 1'b1;
        end
        if (done_trackers[t]) begin
          op_pending[t] <= 1'b0;
        end
        if ((spill_valid && candidate_onehot[t]) || (assign_valid && !busy[t] && (assign_tracker == 3'(t)))) begin
          busy[t] <= 1'b1;
        end
      end
    end

    for (int t = 0; t < SPILL_TRACKERS; t++) begin
      deps_of[t] <= deps_of[t] & ~entry_freed;

      // Victim record taken from the lookup pipeline
      if (spill_valid && candidate_onehot[t]) begin
        spilling[t] <= 1'b1;
        addressed[t] <= 1'b0;
        install[t] <= 1'b0;
        sent[t] <= 1'b0;
        acked[t] <= 1'b0;
        set_of[t] <= spill_set;
        way_of[t] <= spill_way;
        record_of[t] <= spill_record;
        occupied[t] <= spill_occupied;
        partial_of[t] <= spill_partial;
        joined[t] <= 1'b0;
        deps_of[t] <= '0;
      end

      if (done_trackers[t]) begin
        if (spilling[t]) begin
          spilling[t] <= 1'b0;
        end else begin
          install[t] <= 1'b0;
        end
      end

      // A record to back-invalidate, from a spill or an evicted spill line
      if (assign_valid && (assign_tracker == 3'(t))) begin
        addressed[t] <= 1'b1;
        if (!busy[t]) begin
          joined[t] <= 1'b0;
        end
        sent[t] <= 1'b0;
        acked[t] <= 1'b0;
        install[t] <= 1'b0;
        line_of[t] <= assign_line;
        targets_of[t] <= assign_targets;
        deps_of[t] <= assign_deps & ~entry_freed;
        if (!busy[t]) begin
          spilling[t] <= 1'b0;
        end
      end

      if (snoop_sent[t]) begin
        sent[t] <= 1'b1;
      end

      if (join_trackers[t]) begin
        joined[t] <= 1'b1;
        deps_of[t] <= (deps_of[t] & ~entry_freed) | (ENTRIES'(1) << join_writer);
      end

      if (ack_valid && (ack_slot == 6'(SPILL_SLOT_BASE + t)) && sent[t]) begin
        acked[t] <= 1'b1;
        ack_was_pending[t] <= ack_pending;
        install[t] <= ack_data;
      end
    end
  end

  // A tracker is never given a victim while busy
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) spill_valid |-> !busy[candidate]);
`endif

endmodule
