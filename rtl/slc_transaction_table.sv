// Bank transaction table

module slc_transaction_table
  import slc_pkg::*;
#(
  parameter int ENTRIES = TRANSACTION_ENTRIES,
  parameter int DEP_BITS = ENTRIES + SPILL_TRACKERS
) (
  input  logic clk,
  input  logic rst_n,

  // Address match of the lookup in S1
  input  logic match_valid,
  input  logic [LOCAL_LINE_BITS-1:0] match_line,
  output logic [DEP_BITS-1:0] table_match,
  output logic [DEP_BITS-1:0] entry_freed,
  input  logic [SPILL_TRACKERS-1:0] tracker_valid,
  input  logic [LOCAL_LINE_BITS-1:0] tracker_line [SPILL_TRACKERS],
  input  logic [SPILL_TRACKERS-1:0] tracker_partial_valid,
  input  logic [DIR_SET_BITS-1:0] tracker_set [SPILL_TRACKERS],
  input  logic [PARTIAL_TAG_BITS-1:0] tracker_partial [SPILL_TRACKERS],
  input  logic [SPILL_TRACKERS-1:0] tracker_freed,
  input  logic displacing,
  input  logic [DIR_SET_BITS-1:0] displaced_set,
  input  logic [PARTIAL_TAG_BITS-1:0] displaced_partial,
  input  logic [2:0] displaced_tracker,

  // Snoop acknowledges
  input  logic ack_valid,
  input  logic [5:0] ack_slot,
  input  logic ack_data,
  input  logic ack_pending,

  // Fill data beats
  input  logic fill_valid,
  input  logic [5:0] fill_slot,
  input  logic fill_beat,

  // Return slots
  input  logic return_pop,
  input  logic return_pop_port,
  output logic [5:0] return_entry,
  output logic [1:0] return_kind,
  output logic [7:0] return_id,
  output logic return_present,
  output logic [1:0] return_request,

  // Joining writebacks
  input  logic [3:0] join_source,
  input  logic [LOCAL_LINE_BITS-1:0] join_line,
  output logic [ENTRIES-1:0] joinable,
  input  logic [ENTRIES-1:0] join_entries,
  input  logic [5:0] join_writer,

  // Allocation
  output logic allocate_candidate_valid,
  output logic [5:0] allocate_candidate,
  output logic hold_candidate_valid,
  output logic [5:0] hold_candidate,
  input  logic hold_valid,
  input  logic release_valid,
  input  logic [5:0] release_slot,
  input  logic allocate_valid,
  input  logic allocate_replay,
  input  logic [5:0] allocate_entry,
  input  logic [ENTRIES-1:0] allocate_onehot,
  input  logic [1:0] allocate_op,
  input  logic allocate_port,
  input  logic [7:0] allocate_id,
  input  logic [3:0] allocate_source,
  input  logic [LOCAL_LINE_BITS-1:0] allocate_line,
  input  logic [DEP_BITS-1:0] allocate_deps,
  input  logic allocate_refetch,
  input  logic allocate_deferred,
  input  logic [2:0] allocate_refetch_way,
  input  logic [7:0] allocate_refetch_remaining,
  input  logic [15:0] allocate_targets,
  input  logic allocate_late,
  input  logic [1:0] allocate_kind,
  input  logic allocate_install,
  input  logic allocate_data,
  input  logic allocate_write_spill,
  input  logic [RECORD_DATA_BITS-1:0] allocate_spill_record,

  // Refetch replays
  output logic replay_valid,
  output logic replay_offered,
  output logic [SPILL_TRACKERS-1:0] replay_trackers,
  output logic [5:0] replay_entry,
  output logic [LOCAL_LINE_BITS-1:0] replay_line,
  output logic [1:0] replay_op,
  output logic [3:0] replay_source,
  output logic [RECORD_DATA_BITS-1:0] replay_record,
  output logic replay_record_bad,
  output logic [2:0] replay_way,
  output logic [7:0] replay_remaining,
  output logic replay_deferred,
  input  logic replay_taken,

  // Entries whose directory outcome is still to come
  output logic [ENTRIES-1:0] verdict_pending,
  output logic spill_write_waiting,

  // Sequencer operations
  output logic [ENTRIES-1:0] op_request,
  input  logic [ENTRIES-1:0] op_accept,
  input  logic [5:0] query_entry,
  output logic [1:0] query_kind,
  output logic [LOCAL_LINE_BITS-1:0] query_line,
  output logic query_dirty,
  output logic [2:0] query_way,
  output logic [RECORD_DATA_BITS-1:0] query_record,
  input  logic [ENTRIES-1:0] done_entries,
  input  logic done_hit,
  input  logic [RECORD_DATA_BITS-1:0] done_record,
  input  logic done_record_bad,
  input  logic probe_valid,
  input  logic [2:0] probe_tracker,
  input  logic [LOCAL_LINE_BITS-1:0] probe_line,
  output logic [ENTRIES-1:0] probe_match,
  input  logic [DIR_SET_BITS-1:0] evict_set,
  input  logic [2:0] evict_slot,
  output logic slot_superseded,

  // Lines of the directory ways at S3 that have an entry
  input  logic [DIR_SET_BITS-1:0] victim_set,
  input  logic [DIR_TAG_BITS-1:0] victim_tags [8],
  output logic [7:0] victim_pending,

  // Back-invalidations
  input  logic [SPILL_TRACKERS-1:0] tracker_snoop_request,
  input  logic [15:0] tracker_targets [SPILL_TRACKERS],
  output logic [SPILL_TRACKERS-1:0] tracker_snoop_sent,
  input  logic credit_snoop,
  output logic snp_valid,
  output logic [LOCAL_LINE_BITS-1:0] snp_line,
  output logic [15:0] snp_targets,
  output logic [5:0] snp_slot,

  // Miss reads
  input  logic credit_memory,
  input  logic miss_blocked,
  output logic mem_request_valid,
  output logic [LOCAL_LINE_BITS-1:0] mem_request_line,
  output logic [5:0] mem_request_slot,
  input  logic mem_request_taken
);

  // Check only once a reset has acted, because a random start state is no state of the design
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_READ_SPILL = 2'd2;
  localparam logic [1:0] OP_WRITE_SPILL = 2'd3;

  // Entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] held;
  logic [1:0] op [ENTRIES];
  logic [ENTRIES-1:0] port;
  logic [7:0] id [ENTRIES];
  logic [3:0] source [ENTRIES];
  logic [LOCAL_LINE_BITS-1:0] line [ENTRIES];
  logic [DEP_BITS-1:0] deps [ENTRIES];
  logic [ENTRIES-1:0] refetch;
  logic [ENTRIES-1:0] deferred;
  logic [2:0] refetch_way [ENTRIES];
  logic [7:0] refetch_remaining [ENTRIES];
  logic [ENTRIES-1:0] spill_read;
  logic [ENTRIES-1:0] record_stale;
  logic [ENTRIES-1:0] replay_sent;
  logic [RECORD_DATA_BITS-1:0] record [ENTRIES];
  logic [ENTRIES-1:0] record_bad;
  logic [ENTRIES-1:0] write_spill;
  logic [15:0] targets [ENTRIES];
  logic [ENTRIES-1:0] snoop_sent;
  logic [ENTRIES-1:0] ack_seen;
  logic [ENTRIES-1:0] ack_had_pending;
  logic [ENTRIES-1:0] joined;
  logic [ENTRIES-1:0] data_needed;
  logic [ENTRIES-1:0] dram_needed;
  logic [ENTRIES-1:0] dram_sent;
  logic [1:0] fill_beats [ENTRIES];
  logic [ENTRIES-1:0] install;
  logic [ENTRIES-1:0] install_dirty;
  logic [ENTRIES-1:0] late;
  logic [1:0] kind [ENTRIES];
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] op_pending;
  logic [1:0] leaving [ENTRIES];

  // Progress conditions
  logic [ENTRIES-1:0] deps_clear;
  logic [ENTRIES-1:0] snoop_done;
  logic [ENTRIES-1:0] settled;
  logic [ENTRIES-1:0] want_read_spill;
  logic [ENTRIES-1:0] want_write_spill;
  logic [ENTRIES-1:0] want_fetch;
  logic [ENTRIES-1:0] want_install;
  logic [ENTRIES-1:0] want_snoop;
  logic [ENTRIES-1:0] want_dram;
  logic [ENTRIES-1:0] want_respond;
  logic [ENTRIES-1:0] want_replay;
  logic [ENTRIES-1:0] retire;
  logic [1:0] next_op [ENTRIES];
  logic [1:0] queued_op [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_progress
    assign deps_clear[e] = deps[e] == '0;
    assign snoop_done[e] = (targets[e] == '0) || (ack_seen[e] && (!ack_had_pending[e] || joined[e]));
    assign settled[e] = valid[e] && deps_clear[e] && !refetch[e] && !write_spill[e];
    assign want_read_spill[e] = valid[e] && refetch[e] && deps_clear[e] && !spill_read[e] && !spill_write_waiting;
    assign want_write_spill[e] = valid[e] && write_spill[e];
    assign want_snoop[e] = settled[e] && (targets[e] != '0) && !snoop_sent[e];
    assign want_fetch[e] = settled[e] && snoop_done[e] && data_needed[e] && !dram_needed[e];
    assign want_install[e] = settled[e] && snoop_done[e] && install[e] && !spill_write_waiting;
    assign want_dram[e] = valid[e] && dram_needed[e] && !dram_sent[e];
    // A late response waits for the install of its line, so the line is in the cache
    // once the response has left
    assign want_respond[e] = settled[e] && snoop_done[e] && late[e] && !queued[e] && !data_needed[e] && !install[e];
    assign want_replay[e] = valid[e] && refetch[e] && spill_read[e] && !replay_sent[e] && deps_clear[e];
    assign op_request[e] = !op_pending[e] && (want_read_spill[e] || want_write_spill[e] || want_fetch[e] || want_install[e]);
    assign next_op[e] = want_read_spill[e] ? OP_READ_SPILL : want_write_spill[e] ? OP_WRITE_SPILL :
                        want_install[e] ? OP_INSTALL : OP_FETCH;
    assign retire[e] = settled[e] && snoop_done[e] && !data_needed[e] && !install[e] && !late[e] && !op_pending[e] &&
                       (leaving[e] == '0);
  end

  assign entry_freed = {tracker_freed, retire};
  assign verdict_pending = valid & refetch;

  // A spill-line write that is not yet queued goes ahead of spill-line reads, spills
  // and installs, which may evict a spill line. They would otherwise find the record
  // that a swap has already taken out of its slot.
  assign spill_write_waiting = |(valid & write_spill & ~op_pending);

  // A spilling tracker covers the line it displaces by set and partial tag, then by its line
  function automatic logic covers(input logic [DIR_SET_BITS-1:0] set, input logic [PARTIAL_TAG_BITS-1:0] partial,
                                  input logic [DIR_SET_BITS+PARTIAL_TAG_BITS-1:0] address);
    return (address[DIR_SET_BITS-1:0] == set) && (address[DIR_SET_BITS +: PARTIAL_TAG_BITS] == partial);
  endfunction

  function automatic logic [SPILL_TRACKERS-1:0] trackers_covering(input logic [LOCAL_LINE_BITS-1:0] address,
      input logic [SPILL_TRACKERS-1:0] full, input logic [LOCAL_LINE_BITS-1:0] full_line [SPILL_TRACKERS],
      input logic [SPILL_TRACKERS-1:0] partial_valid, input logic [DIR_SET_BITS-1:0] set [SPILL_TRACKERS],
      input logic [PARTIAL_TAG_BITS-1:0] partial [SPILL_TRACKERS]);
    logic [SPILL_TRACKERS-1:0] result;
    for (int t = 0; t < SPILL_TRACKERS; t++) begin
      result[t] = (full[t] && (full_line[t] == address)) || (partial_valid[t] && covers(set[t], partial[t], address[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]));
    end
    return result;
  endfunction

  // Address match of the lookup in S1, registered for S2
  logic [DEP_BITS-1:0] match_now;
  logic [ENTRIES-1:0] probe_hit;
  logic [ENTRIES-1:0] displaced_refetch;
  logic [SPILL_TRACKERS-1:0] covering_allocation;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match_now[e] = valid[e] && !retire[e] && (line[e] == match_line);
    assign probe_hit[e] = valid[e] && !retire[e] && (line[e] == probe_line);
    // The tracker waits for older holders of the line, but never for entries that wait for it
    assign probe_match[e] = probe_hit[e] && !refetch[e] && !deps[e][ENTRIES + int'(probe_tracker)];
    assign displaced_refetch[e] = displacing && valid[e] && refetch[e] && (op[e] != CMD_WR_BACK[1:0]) && covers(displaced_set, displaced_partial, line[e][DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]);
  end

  assign match_now[DEP_BITS-1:ENTRIES] = trackers_covering(match_line, tracker_valid, tracker_line,
                                                           tracker_partial_valid, tracker_set, tracker_partial) & ~tracker_freed;
  assign covering_allocation = trackers_covering(allocate_line, tracker_valid, tracker_line,
                                                 tracker_partial_valid, tracker_set, tracker_partial) & ~tracker_freed;

  always_ff @(posedge clk) begin
    table_match <= match_valid ? match_now : '0;
  end

  // Writebacks that may join a back-invalidation, sent or still waiting
  for (genvar e = 0; e < ENTRIES; e++) begin : g_join
    assign joinable[e] = valid[e] && (line[e] == join_line) && targets[e][join_source] && !joined[e] &&
                         (!ack_seen[e] || ack_had_pending[e]);
  end

  // Allocation candidates, the reserve or else the lowest free entry for writebacks, and the
  // highest free entry below the reserve for reads
  localparam int READ_ENTRIES = ENTRIES - 1;
  localparam int RESERVE = ENTRIES - 1;

  logic [ENTRIES-1:0] free_now;
  logic [READ_ENTRIES-1:0] free_reversed;
  logic [READ_ENTRIES-1:0] lowest_onehot;
  logic [READ_ENTRIES-1:0] highest_reversed;
  logic [5:0] lowest_index;
  logic [5:0] highest_reversed_index;
  logic lowest_found;
  logic highest_found;
  logic [5:0] lowest_q;
  logic [5:0] highest_q;
  logic lowest_found_q;
  logic highest_found_q;

  // Candidates leave out the entry being allocated now, which is still free in the registers
  logic [ENTRIES-1:0] free_next;
  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    assign free_now[e] = !valid[e] && !held[e];
    assign free_next[e] = free_now[e] && !(allocate_valid && !allocate_replay && allocate_onehot[e]);
  end

  for (genvar e = 0; e < READ_ENTRIES; e++) begin : g_reverse
    assign free_reversed[e] = free_next[READ_ENTRIES - 1 - e];
  end

  slc_find_first #(.WIDTH(READ_ENTRIES)) u_lowest (
    .request(free_next[READ_ENTRIES-1:0]),
    .found(lowest_found),
    .onehot(lowest_onehot),
    .index(lowest_index)
  );

  slc_find_first #(.WIDTH(READ_ENTRIES)) u_highest (
    .request(free_reversed),
    .found(highest_found),
    .onehot(highest_reversed),
    .index(highest_reversed_index)
  );

  // Offer a writeback its reserved entry first, then the lowest free one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_found_q <= 1'b0;
      highest_found_q <= 1'b0;
    end else begin
      lowest_found_q <= lowest_found || free_next[RESERVE];
      highest_found_q <= highest_found;
    end
    lowest_q <= free_next[RESERVE] ? 6'(RESERVE) : lowest_index;
    highest_q <= 6'(READ_ENTRIES - 1) - highest_reversed_index;
  end

  logic [ENTRIES-1:0] lowest_onehot_q;
  logic [ENTRIES-1:0] highest_onehot_q;

  always_ff @(posedge clk) begin
    lowest_onehot_q <= free_next[RESERVE] ? (ENTRIES'(1) << RESERVE) : {1'b0, lowest_onehot};
  end

  for (genvar e = 0; e < READ_ENTRIES; e++) begin : g_unreverse
    always_ff @(posedge clk) begin
      highest_onehot_q[e] <= highest_reversed[READ_ENTRIES - 1 - e];
    end
  end

  assign highest_onehot_q[RESERVE] = 1'b0;

  // Reads take the highest free entry below the reserve. The reserve is kept for a writeback,
  // because entries waiting for a crossing writeback could otherwise fill the table and turn
  // that writeback away for ever.
  assign allocate_candidate = highest_q;
  assign allocate_candidate_valid = highest_found_q && |(free_now & highest_onehot_q);
  assign hold_candidate = lowest_q;
  assign hold_candidate_valid = lowest_found_q && |(free_now & lowest_onehot_q) &&
                                !(allocate_valid && !allocate_replay && (allocate_entry == lowest_q));

  // Return queues, one per port, in the order the responses became ready
  logic [ENTRIES-1:0] respond_onehot;
  logic [5:0] respond_index;
  logic respond_found;
  localparam int QUEUE_BITS = $clog2(ENTRIES);
  logic [5:0] queue [2][ENTRIES];
  logic [QUEUE_BITS-1:0] queue_head [2];
  logic [QUEUE_BITS-1:0] queue_tail [2];
  logic [6:0] queue_count [2];
  logic push_port;

  slc_find_first #(.WIDTH(ENTRIES)) u_respond (
    .request(want_respond),
    .found(respond_found),
    .onehot(respond_onehot),
    .index(respond_index)
  );

  assign push_port = |(port & respond_onehot);
  always_comb begin
    return_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (queue_head[return_pop_port] == QUEUE_BITS'(i)) begin
        return_entry = return_entry | queue[return_pop_port][i];
      end
    end
  end
  assign return_present = queue_count[return_pop_port] != '0;

  always_comb begin
    return_kind = '0;
    return_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (return_entry == 6'(e)) begin
        return_kind = return_kind | kind[e];
        return_id = return_id | id[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        queue_head[p] <= '0;
        queue_tail[p] <= '0;
        queue_count[p] <= '0;
      end
      return_request <= '0;
    end else begin
      return_request <= '0;
      for (int p = 0; p < 2; p++) begin
        logic push;
        logic pop;
        push = respond_found && (push_port == p[0]);
        pop = return_pop && (return_pop_port == p[0]) && (queue_count[p] != '0);
        if (push) begin
          queue_tail[p] <= (queue_tail[p] == QUEUE_BITS'(ENTRIES - 1)) ? '0 : queue_tail[p] + 1'b1;
          return_request[p] <= 1'b1;
        end
        if (pop) begin
          queue_head[p] <= (queue_head[p] == QUEUE_BITS'(ENTRIES - 1)) ? '0 : queue_head[p] + 1'b1;
        end
        if (push && !pop) begin
          queue_count[p] <= queue_count[p] + 1'b1;
        end else if (pop && !push) begin
          queue_count[p] <= queue_count[p] - 1'b1;
        end
      end
    end
    if (respond_found) begin
      queue[push_port][queue_tail[push_port]] <= respond_index;
    end
  end

  // Replay candidate, held in registers until the pipeline takes it
  logic [ENTRIES-1:0] replay_onehot;
  logic [5:0] replay_index;
  logic replay_found;
  logic [ENTRIES-1:0] replay_taken_onehot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_taken_onehot[e] = replay_taken && (replay_entry == 6'(e));
    end
  end

  logic [LOCAL_LINE_BITS-1:0] replay_select_line;
  logic [1:0] replay_select_op;
  logic [3:0] replay_select_source;
  logic [RECORD_DATA_BITS-1:0] replay_select_record;
  logic [2:0] replay_select_way;
  logic [7:0] replay_select_remaining;
  logic replay_select_deferred;

  always_comb begin
    replay_select_line = '0;
    replay_select_op = '0;
    replay_select_source = '0;
    replay_select_record = '0;
    replay_select_way = '0;
    replay_select_remaining = '0;
    replay_select_deferred = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (replay_onehot[e]) begin
        replay_select_remaining = replay_select_remaining | refetch_remaining[e];
        replay_select_deferred = replay_select_deferred | deferred[e];
        replay_select_line = replay_select_line | line[e];
        replay_select_op = replay_select_op | op[e];
        replay_select_source = replay_select_source | source[e];
        replay_select_record = replay_select_record | record[e];
        replay_select_way = replay_select_way | refetch_way[e];
      end
    end
  end

  // Rotate the pick to start after the entry taken last. Entries that come back for a
  // replay again and again, or whose retried requests are taken again, then pass a
  // waiting entry at most once, so it is picked within ENTRIES - 1 other replays.
  logic [ENTRIES-1:0] replay_after;
  logic [ENTRIES-1:0] replay_after_taken;
  logic [ENTRIES-1:0] replay_rotate;
  logic [ENTRIES-1:0] replay_onehot_first;
  logic [ENTRIES-1:0] replay_onehot_after;
  logic [5:0] replay_index_first;
  logic [5:0] replay_index_after;
  logic replay_found_after;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_after_taken[e] = 6'(e) > replay_entry;
    end
  end

  assign replay_rotate = replay_taken ? replay_after_taken : replay_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_after <= '1;
    end else if (replay_taken) begin
      replay_after <= replay_after_taken;
    end
  end

  slc_find_first #(.WIDTH(ENTRIES)) u_replay (
    .request(want_replay & ~replay_taken_onehot),
    .found(replay_found),
    .onehot(replay_onehot_first),
    .index(replay_index_first)
  );

  slc_find_first #(.WIDTH(ENTRIES)) u_replay_after (
    .request(want_replay & replay_rotate),
    .found(replay_found_after),
    .onehot(replay_onehot_after),
    .index(replay_index_after)
  );

  assign replay_onehot = replay_found_after ? replay_onehot_after : replay_onehot_first;
  assign replay_index = replay_found_after ? replay_index_after : replay_index_first;

  // A latched replay is offered only while its entry still wants it, since a
  // displacement can give the entry a new dependency after it was latched.
  logic replay_latched;
  logic replay_still_wanted;

  always_comb begin
    replay_still_wanted = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (replay_entry == 6'(e)) begin
        replay_still_wanted = want_replay[e];
      end
    end
  end

  assign replay_valid = replay_latched && replay_still_wanted;
  assign replay_offered = replay_latched;
  assign replay_trackers = trackers_covering(replay_line, tracker_valid, tracker_line,
                                             tracker_partial_valid, tracker_set, tracker_partial) & ~tracker_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_latched <= 1'b0;
    end else if (!replay_valid || replay_taken) begin
      replay_latched <= replay_found;
    end
    if (!replay_valid || replay_taken) begin
      replay_entry <= replay_index;
      replay_line <= replay_select_line;
      replay_op <= replay_select_op;
      replay_source <= replay_select_source;
      replay_record <= replay_select_record;
      replay_record_bad <= |(record_bad & replay_onehot);
      replay_way <= replay_select_way;
      replay_remaining <= replay_select_remaining;
      replay_deferred <= replay_select_deferred;
    end
  end

  // Entries of each way's line, including the one allocated now
  logic [ENTRIES-1:0] same_set;
  logic allocate_same_set;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_same_set
    assign same_set[e] = valid[e] && (line[e][DIR_SET_BITS-1:0] == victim_set);
  end

  assign allocate_same_set = allocate_valid && !allocate_replay && (allocate_line[DIR_SET_BITS-1:0] == victim_set);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      victim_pending[w] = allocate_same_set && (allocate_line[LOCAL_LINE_BITS-1:DIR_SET_BITS] == victim_tags[w]);
      for (int e = 0; e < ENTRIES; e++) begin
        victim_pending[w] = victim_pending[w] ||
                            (same_set[e] && (line[e][LOCAL_LINE_BITS-1:DIR_SET_BITS] == victim_tags[w]));
      end
    end
  end

  // Slots of an evicted spill line whose record a refetch has swapped out, with the
  // displaced record still to be written
  logic [ENTRIES-1:0] slot_rewrite;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rewrite
    assign slot_rewrite[e] = valid[e] && write_spill[e] && (line[e][DIR_SET_BITS-1:0] == evict_set) &&
                             (refetch_way[e] == evict_slot);
  end

  always_ff @(posedge clk) begin
    slot_superseded <= |slot_rewrite;
  end

  // Snoop arbitration, spill trackers first
  // An entry is picked a cycle before it sends, so the snoop leaves from registers. It
  // sends only if it still wants to, and is not picked twice in a row.
  logic [ENTRIES-1:0] snoop_onehot;
  logic [ENTRIES-1:0] snoop_chosen;
  logic [5:0] snoop_chosen_index;
  logic [ENTRIES-1:0] snoop_sending;
  logic [5:0] snoop_index;
  logic snoop_found;
  logic [SPILL_TRACKERS-1:0] tracker_onehot;
  logic [5:0] tracker_index;
  logic tracker_found;
  logic [2:0] snoop_credits;
  logic snoop_go;
  logic snoop_from_tracker;

  slc_find_first #(.WIDTH(ENTRIES)) u_snoop (
    .request(want_snoop & ~snoop_chosen),
    .found(snoop_found),
    .onehot(snoop_onehot),
    .index(snoop_index)
  );

  slc_find_first #(.WIDTH(SPILL_TRACKERS)) u_tracker_snoop (
    .request(tracker_snoop_request),
    .found(tracker_found),
    .onehot(tracker_onehot),
    .index(tracker_index)
  );

  logic [LOCAL_LINE_BITS-1:0] snoop_select_line;
  logic [15:0] snoop_select_targets;

  always_comb begin
    snoop_select_line = '0;
    snoop_select_targets = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (snoop_chosen[e]) begin
        snoop_select_line = snoop_select_line | line[e];
        snoop_select_targets = snoop_select_targets | targets[e];
      end
    end
  end

  assign snoop_go = (snoop_credits != '0) && (tracker_found || (|(snoop_chosen & want_snoop)));
  assign snoop_from_tracker = tracker_found;
  assign tracker_snoop_sent = (snoop_go && snoop_from_tracker) ? tracker_onehot : '0;
  assign snoop_sending = (snoop_go && !snoop_from_tracker) ? snoop_chosen : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snoop_credits <= 3'(SNOOP_CREDITS);
      snoop_chosen <= '0;
    end else begin
      snp_valid <= snoop_go;
      snoop_credits <= snoop_credits - 3'(snoop_go) + 3'(credit_snoop);
      snoop_chosen <= snoop_found ? snoop_onehot : '0;
    end
    snoop_chosen_index <= snoop_index;
    if (snoop_from_tracker) begin
      snp_line <= tracker_line[tracker_index[2:0]];
      snp_targets <= tracker_targets[tracker_index[2:0]];
      snp_slot <= 6'(SPILL_SLOT_BASE) + tracker_index;
    end else begin
      snp_line <= snoop_select_line;
      snp_targets <= snoop_select_targets;
      snp_slot <= snoop_chosen_index;
    end
  end

  // Miss read arbitration
  logic [ENTRIES-1:0] dram_onehot;
  logic [5:0] dram_index;
  logic dram_found;
  logic [2:0] memory_credits;

  slc_find_first #(.WIDTH(ENTRIES)) u_dram (
    .request(want_dram),
    .found(dram_found),
    .onehot(dram_onehot),
    .index(dram_index)
  );

  // Latch the chosen miss read, so the request leaves from registers
  logic dram_latched;
  logic [5:0] dram_latched_index;
  logic [LOCAL_LINE_BITS-1:0] dram_select_line;
  logic dram_still_wanted;

  always_comb begin
    dram_select_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (dram_onehot[e]) begin
        dram_select_line = dram_select_line | line[e];
      end
    end
    dram_still_wanted = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (dram_latched_index == 6'(e)) begin
        dram_still_wanted = want_dram[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_latched <= 1'b0;
    end else if (!mem_request_valid || mem_request_taken) begin
      dram_latched <= dram_found && !(mem_request_taken && (dram_index == dram_latched_index));
    end
    if (!mem_request_valid || mem_request_taken) begin
      dram_latched_index <= dram_index;
      mem_request_line <= dram_select_line;
    end
  end

  assign mem_request_valid = dram_latched && dram_still_wanted && !miss_blocked && (memory_credits != '0);
  assign mem_request_slot = dram_latched_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_credits <= 3'(MEMORY_CREDITS);
    end else begin
      memory_credits <= memory_credits - 3'(mem_request_taken) + 3'(credit_memory);
    end
  end

  // Parameters of the operation the sequencer is starting
  always_comb begin
    query_kind = '0;
    query_line = '0;
    query_dirty = 1'b0;
    query_way = '0;
    query_record = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (query_entry == 6'(e)) begin
        query_kind = query_kind | queued_op[e];
        query_line = query_line | line[e];
        query_dirty = query_dirty | install_dirty[e];
        query_way = query_way | refetch_way[e];
        query_record = query_record | record[e];
      end
    end
  end

  logic writeback_first;
  logic [DEP_BITS-1:0] deps_next [ENTRIES];
  logic [ENTRIES-1:0] slot_changed;

  assign writeback_first = allocate_valid && !allocate_replay && (allocate_op == CMD_WR_BACK[1:0]);

  // A refetching entry that comes to wait for a writeback or a tracker of its line reads
  // its slot again once they are done, because they may change the slot first
  for (genvar e = 0; e < ENTRIES; e++) begin : g_slot_changed
    assign slot_changed[e] = refetch[e] && !deferred[e] &&
                             ((writeback_first && allocate_deps[e] && verdict_pending[e]) || displaced_refetch[e] ||
                              (probe_valid && probe_hit[e] && (op[e] != CMD_WR_BACK[1:0])));
  end

  // Dependencies of each entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      deps_next[e] = deps[e] & ~entry_freed;
      for (int k = 0; k < ENTRIES; k++) begin
        if (join_entries[e] && (join_writer == 6'(k))) begin
          deps_next[e][k] = 1'b1;
        end
        // An accepted writeback goes ahead of older entries whose outcome is still to come
        if (writeback_first && allocate_deps[e] && verdict_pending[e] && allocate_onehot[k]) begin
          deps_next[e][k] = 1'b1;
        end
      end
      // Refetches of a displaced line wait for its back-invalidation
      if (displaced_refetch[e]) begin
        deps_next[e][ENTRIES + int'(displaced_tracker)] = 1'b1;
      end
      if (probe_valid && probe_hit[e] && refetch[e] && (op[e] != CMD_WR_BACK[1:0])) begin
        deps_next[e][ENTRIES + int'(probe_tracker)] = 1'b1;
      end
      // A writeback's replay takes no tracker either, since the tracker may wait for it
      if (allocate_valid && allocate_replay && allocate_onehot[e] && (op[e] != CMD_WR_BACK[1:0])) begin
        deps_next[e] = deps_next[e] | {allocate_deps[DEP_BITS-1:ENTRIES], {ENTRIES{1'b0}}};
      end
      if (allocate_valid && !allocate_replay && allocate_onehot[e]) begin
        // Writebacks wait for nothing, because entries and trackers may be waiting for them to join
        deps_next[e] = writeback_first ? '0 : (allocate_deps | {covering_allocation, {ENTRIES{1'b0}}});
      end
    end
  end

  // Entry updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      held <= '0;
      op_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (retire[e]) begin
          valid[e] <= 1'b0;
        end
        if (hold_valid && (hold_candidate == 6'(e))) begin
          held[e] <= 1'b1;
        end
        if (release_valid && (release_slot == 6'(e))) begin
          held[e] <= 1'b0;
        end
        // Keep the kind that was asked for, since the entry may change before it runs
        if (op_accept[e]) begin
          op_pending[e] <= 1'b1;
          queued_op[e] <= next_op[e];
        end
        if (done_entries[e]) begin
          op_pending[e] <= 1'b0;
        end
        if (allocate_valid && !allocate_replay && allocate_onehot[e]) begin
          valid[e] <= 1'b1;
          held[e] <= 1'b0;
        end
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      deps[e] <= deps_next[e];

      if (allocate_valid && allocate_onehot[e]) begin
        if (!allocate_replay) begin
          op[e] <= allocate_op;
          port[e] <= allocate_port;
          id[e] <= allocate_id;
          source[e] <= allocate_source;
          line[e] <= allocate_line;
          snoop_sent[e] <= 1'b0;
          ack_seen[e] <= 1'b0;
          ack_had_pending[e] <= 1'b0;
          joined[e] <= 1'b0;
          dram_needed[e] <= 1'b0;
          dram_sent[e] <= 1'b0;
          fill_beats[e] <= '0;
          queued[e] <= 1'b0;
          install_dirty[e] <= 1'b1;
          leaving[e] <= '0;
        end
        refetch[e] <= allocate_refetch || allocate_deferred;
        deferred[e] <= allocate_deferred;
        refetch_way[e] <= allocate_refetch_way;
        refetch_remaining[e] <= allocate_refetch_remaining;
        spill_read[e] <= allocate_deferred;
        record_stale[e] <= 1'b0;
        replay_sent[e] <= 1'b0;
        targets[e] <= allocate_targets;
        late[e] <= allocate_late;
        kind[e] <= allocate_kind;
        install[e] <= allocate_install;
        data_needed[e] <= allocate_data;
        write_spill[e] <= allocate_write_spill;
        record[e] <= allocate_deferred ? '0 : allocate_spill_record;
      end

      // A writeback joins the back-invalidation it crossed
      if (join_entries[e]) begin
        joined[e] <= 1'b1;
      end

      if (replay_taken && (replay_entry == 6'(e))) begin
        replay_sent[e] <= 1'b1;
      end

      if (snoop_sending[e]) begin
        snoop_sent[e] <= 1'b1;
      end

      // Snoop answers, with or without the dirty line
      if (ack_valid && (ack_slot == 6'(e)) && valid[e] && snoop_sent[e]) begin
        ack_seen[e] <= 1'b1;
        ack_had_pending[e] <= ack_pending;
        if (ack_data && data_needed[e]) begin
          data_needed[e] <= 1'b0;
          install[e] <= 1'b1;
          install_dirty[e] <= 1'b1;
        end
      end

      if (mem_request_taken && (dram_latched_index == 6'(e))) begin
        dram_sent[e] <= 1'b1;
      end

      // Fill beats from memory complete the line in the slot
      if (fill_valid && (fill_slot == 6'(e)) && dram_sent[e]) begin
        fill_beats[e][fill_beat] <= 1'b1;
        if (fill_beats[e][!fill_beat]) begin
          dram_needed[e] <= 1'b0;
          dram_sent[e] <= 1'b0;
          data_needed[e] <= 1'b0;
          install[e] <= 1'b1;
          install_dirty[e] <= 1'b0;
        end
      end

      // Sequencer results, by the kind that was queued
      if (done_entries[e]) begin
        case (queued_op[e])
          OP_READ_SPILL: begin
            spill_read[e] <= !record_stale[e];
            record[e] <= done_record;
            record_bad[e] <= done_record_bad;
          end
          OP_WRITE_SPILL: begin
            write_spill[e] <= 1'b0;
          end
          OP_INSTALL: begin
            install[e] <= 1'b0;
          end
          default: begin
            if (done_hit) begin
              data_needed[e] <= 1'b0;
            end else begin
              dram_needed[e] <= 1'b1;
            end
          end
        endcase
      end

      // A read already queued may see the slot before the change, so it is read again
      if (op_accept[e] && (next_op[e] == OP_READ_SPILL)) begin
        record_stale[e] <= 1'b0;
      end
      if (slot_changed[e]) begin
        spill_read[e] <= 1'b0;
        record_stale[e] <= 1'b1;
      end

      if (respond_found && respond_onehot[e]) begin
        queued[e] <= 1'b1;
      end

      // Hold the entry until both beats of its response are on the lane, so a
      // back-invalidation of a younger same-line entry cannot overtake them.
      if (leaving[e] != '0) begin
        leaving[e] <= leaving[e] - 1'b1;
      end
      if (return_pop && (return_entry == 6'(e)) && return_present) begin
        late[e] <= 1'b0;
        leaving[e] <= 2'd3;
      end
    end
  end

  // An entry is never allocated twice
`ifndef SYNTHESIS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                     allocate_valid && !allocate_replay && (allocate_entry == 6'(e)) |-> !valid[e]);

    // A read never takes a held entry, and a writeback takes the one it holds
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                     allocate_valid && !allocate_replay && (allocate_entry == 6'(e)) |->
                     (held[e] == (allocate_op == CMD_WR_BACK[1:0])));

    // A hold names a free entry that no allocation of its cycle takes
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                     hold_valid && (hold_candidate == 6'(e)) |->
                     !valid[e] && !held[e] && !(allocate_valid && !allocate_replay && allocate_onehot[e]));
  end
`endif

endmodule
