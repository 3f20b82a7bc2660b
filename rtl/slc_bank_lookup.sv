// Bank lookup pipeline

module slc_bank_lookup
  import slc_pkg::*;
#(
  parameter int ENTRIES = TRANSACTION_ENTRIES,
  parameter int DEP_BITS = ENTRIES + SPILL_TRACKERS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,

  // Own lane
  input  logic cmd_valid,
  input  logic [63:0] cmd,

  // Refetch replays
  input  logic replay_valid,
  input  logic replay_offered,
  input  logic [SPILL_TRACKERS-1:0] replay_trackers,
  input  logic [5:0] replay_entry,
  input  logic [LOCAL_LINE_BITS-1:0] replay_line,
  input  logic [1:0] replay_op,
  input  logic [3:0] replay_source,
  input  logic [RECORD_DATA_BITS-1:0] replay_record,
  input  logic replay_record_bad,
  input  logic [2:0] replay_way,
  input  logic [7:0] replay_remaining,
  input  logic replay_deferred,
  output logic replay_taken,

  // Tag macros
  output logic tag_lookup_valid,
  output logic [CACHE_SET_BITS-1:0] tag_lookup_set,
  input  logic [255:0] tag_read_data,
  input  logic [7:0] tag_read_parity,

  // Directory macros
  output logic dir_read_valid,
  output logic [DIR_SET_BITS-1:0] dir_read_set,
  input  logic [8*RECORD_BITS-1:0] dir_read_data,
  input  logic [8*6-1:0] dir_read_syndrome,
  input  logic [7:0] dir_read_overall,
  input  logic dir_read_from_macro,
  output logic dir_write_valid,
  output logic dir_write_replay,
  output logic [DIR_SET_BITS-1:0] dir_write_set,
  output logic [8*RECORD_BITS-1:0] dir_write_data,
  input  logic dir_write_retired,
  input  logic dir_replay_retired,

  // Data macros
  output logic [7:0] hit_first_ways,
  output logic [CACHE_SET_BITS-1:0] hit_first_set,
  output logic [7:0] hit_second_ways,
  output logic [CACHE_SET_BITS-1:0] hit_second_set,
  input  logic [255:0] hit_data,
  output logic plru_touch_valid,
  output logic [CACHE_SET_BITS-1:0] plru_touch_set,
  output logic [2:0] plru_touch_way,

  // Fill buffer reads of late responses and victims
  output logic response_read,
  output logic [5:0] response_slot,
  output logic response_beat,
  input  logic [255:0] fill_data,

  // Transaction table
  output logic [LOCAL_LINE_BITS-1:0] match_line,
  output logic match_valid,
  input  logic [DEP_BITS-1:0] table_match,
  input  logic [ENTRIES-1:0] verdict_pending,
  input  logic [DEP_BITS-1:0] entry_freed,
  output logic ack_valid,
  output logic [5:0] ack_slot,
  output logic ack_data,
  output logic ack_pending,
  output logic return_pop,
  output logic return_pop_port,
  input  logic [5:0] return_entry,
  input  logic [1:0] return_kind,
  input  logic [7:0] return_id,
  input  logic return_present,
  output logic [3:0] join_source,
  output logic [LOCAL_LINE_BITS-1:0] join_line,
  input  logic [DEP_BITS-1:0] joinable,
  input  logic allocate_candidate_valid,
  input  logic [5:0] allocate_candidate,
  input  logic hold_candidate_valid,
  input  logic [5:0] hold_candidate,
  output logic hold_valid,
  output logic release_valid,
  output logic [5:0] release_slot,
  output logic allocate_valid,
  output logic allocate_replay,
  output logic [5:0] allocate_entry,
  output logic [ENTRIES-1:0] allocate_onehot,
  output logic [1:0] allocate_op,
  output logic allocate_port,
  output logic [7:0] allocate_id,
  output logic [3:0] allocate_source,
  output logic [LOCAL_LINE_BITS-1:0] allocate_line,
  output logic [DEP_BITS-1:0] allocate_deps,
  output logic allocate_refetch,
  output logic allocate_deferred,
  output logic [2:0] allocate_refetch_way,
  output logic [7:0] allocate_refetch_remaining,
  output logic [15:0] allocate_targets,
  output logic allocate_late,
  output logic [1:0] allocate_kind,
  output logic allocate_install,
  output logic allocate_data,
  output logic allocate_write_spill,
  output logic [RECORD_DATA_BITS-1:0] allocate_spill_record,
  output logic [ENTRIES-1:0] join_entries,
  output logic [SPILL_TRACKERS-1:0] join_trackers,
  output logic [5:0] join_writer,

  // Spill engine
  input  logic tracker_available,
  output logic spill_valid,
  output logic [DIR_SET_BITS-1:0] spill_set,
  output logic [2:0] spill_way,
  output logic [RECORD_DATA_BITS-1:0] spill_record,
  output logic spill_occupied,
  output logic [PARTIAL_TAG_BITS-1:0] spill_partial,
  input  logic [2:0] tracker_candidate,
  input  logic assign_valid,
  input  logic [2:0] assign_tracker,
  input  logic [LOCAL_LINE_BITS-1:0] assign_line,
  input  logic [15:0] assign_targets,
  input  logic assign_next_valid,
  input  logic [2:0] assign_next_tracker,
  input  logic [LOCAL_LINE_BITS-1:0] assign_next_line,
  input  logic [15:0] assign_next_targets,
  input  logic spill_evicting,
  input  logic [DIR_SET_BITS-1:0] evict_set,
  input  logic [SPILL_TRACKERS-1:0] tracker_partial_valid,
  input  logic [SPILL_TRACKERS-1:0] tracker_busy,
  input  logic [DIR_SET_BITS-1:0] tracker_moving_set [SPILL_TRACKERS],
  output logic [DIR_SET_BITS-1:0] victim_set,
  output logic [DIR_TAG_BITS-1:0] victim_tags [8],
  input  logic [7:0] victim_pending,

  // Victim queue
  output logic victim_pop,
  input  logic [5:0] victim_slot,
  input  logic [LOCAL_LINE_BITS-1:0] victim_line,

  // Miss reads
  input  logic mem_request_valid,
  input  logic [LOCAL_LINE_BITS-1:0] mem_request_line,
  input  logic [5:0] mem_request_slot,
  output logic mem_request_taken,

  // Spilled record errors
  input  logic spill_ecc_valid,
  input  logic spill_ecc_uncorrectable,
  input  logic [10:0] spill_ecc_record,
  output logic spill_ecc_taken,

  // Westbound lane 0
  output logic rsp_valid,
  output logic [2:0] rsp_kind,
  output logic rsp_port,
  output logic [7:0] rsp_id,
  output logic rsp_beat,
  output logic [255:0] rsp_data,
  output logic mem_valid,
  output logic mem_write,
  output logic [LOCAL_LINE_BITS-1:0] mem_line,
  output logic [5:0] mem_slot,
  output logic credit,
  input  logic credit_hold,
  output logic [EVENT_BITS-1:0] event_pulse,
  output logic [10:0] ecc_record
);

  // Check only once a reset has acted, because a random start state is no state of the design
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  typedef struct packed {
    logic [PARTIAL_TAG_BITS-1:0] summary_tag;
    logic summary_valid;
    logic [1:0] state;
    logic [AGENTS-1:0] presence;
    logic [DIR_TAG_BITS-1:0] tag;
  } record_t;

  function automatic record_t make_record(
    input logic [DIR_TAG_BITS-1:0] tag,
    input logic [AGENTS-1:0] presence,
    input logic [1:0] state,
    input logic summary_valid,
    input logic [PARTIAL_TAG_BITS-1:0] summary_tag
  );
    return {summary_tag, summary_valid, state, presence, tag};
  endfunction

  // An uncorrectable record is taken as held unique by every agent
  function automatic record_t treat_bad(input record_t record, input logic bad);
    if (bad) begin
      return make_record(record.tag, {AGENTS{1'b1}}, STATE_UNIQUE, 1'b1, record.summary_tag);
    end
    return record;
  endfunction

  typedef struct packed {
    logic valid;
    logic lane;
    logic replay;
    logic [3:0] op;
    logic port;
    logic [7:0] id;
    logic [3:0] source;
    logic [LOCAL_LINE_BITS-1:0] line;
    logic dir_read;
    logic orders;
    logic cancel;
    logic held;
    logic [5:0] held_slot;
    logic [5:0] replay_entry;
    logic [RECORD_DATA_BITS-1:0] replay_record;
    logic replay_record_bad;
    logic [2:0] replay_way;
    logic [7:0] replay_remaining;
    logic replay_deferred;
  } stage_t;

  stage_t s0;
  stage_t s1;
  stage_t s2;
  stage_t s3;

  logic [DEP_BITS-1:0] s1_dep_add;
  logic [DEP_BITS-1:0] s2_deps;
  logic [DEP_BITS-1:0] s3_deps;
  logic [DEP_BITS-1:0] s1_deps;
  logic [DEP_BITS-1:0] allocated_onehot;

  logic lane_valid;
  logic [3:0] lane_op;
  logic lane_return;
  logic lane_victim;
  logic replay_go;
  logic replay_try;
  logic replay_clash;
  logic s0_tag_read;
  logic s1_tag_read;
  logic s2_tag_read;
  logic [5:0] s1_ack_slot;
  logic s1_ack_data;
  logic s1_ack_pending;

  // S4 and S5 registers that older stages look at
  logic s4_valid_orders;
  logic [LOCAL_LINE_BITS-1:0] s4_line;
  logic [DIR_SET_BITS-1:0] s4_set;
  logic s4_write;
  logic [7:0] s4_touched;
  record_t s4_records [8];
  logic s5_write;
  logic [DIR_SET_BITS-1:0] s5_set;
  record_t s5_records [8];

  // Late responses and victims carried down the pipeline
  logic s1_return;
  logic s1_victim;
  logic s1_return_port;
  logic s2_return;
  logic s2_victim;
  logic s2_return_present;
  logic [5:0] s2_return_entry;
  logic [1:0] s2_return_kind;
  logic [7:0] s2_return_id;
  logic s2_return_port;
  logic [5:0] s2_victim_slot;
  logic [LOCAL_LINE_BITS-1:0] s2_victim_line;
  logic s3_return;
  logic s3_victim;
  logic s3_return_present;
  logic [5:0] s3_return_entry;
  logic [1:0] s3_return_kind;
  logic [7:0] s3_return_id;
  logic s3_return_port;
  logic [5:0] s3_victim_slot;
  logic [LOCAL_LINE_BITS-1:0] s3_victim_line;

  // S0: the own lane goes straight to the macros
  assign lane_valid = cmd_valid && ready;
  assign lane_op = cmd[CMD_OP_LSB +: 4];
  assign lane_return = lane_valid && (lane_op == CMD_RETURN);
  assign lane_victim = lane_valid && (lane_op == CMD_VICTIM);
  logic [LOCAL_LINE_BITS-1:0] lane_line;
  assign lane_line = cmd[CMD_LINE_LSB +: LOCAL_LINE_BITS];

  // One replay at a time, with its own write-buffer entry instead of a lookup credit.
  // A replay waits while the lookup just ahead reads its directory set, so that it
  // never meets the write of the lookup one stage ahead at S3.
  logic replay_busy;
  assign replay_clash = s1.valid && s1.dir_read && (s1.line[DIR_SET_BITS-1:0] == replay_line[DIR_SET_BITS-1:0]);
  assign replay_try = replay_offered && !cmd_valid && ready && !replay_taken && !replay_busy && !replay_clash;
  assign replay_go = replay_try && replay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_taken <= 1'b0;
    end else begin
      replay_taken <= replay_go;
    end
  end

  // A lane read at S3 may take the last free read entry in this cycle, which is also the
  // writeback's candidate while the extra entry is taken. The writeback then gets no hold
  // and answers RETRY, because the read's need of an entry is known too late for S0.
  logic hold_claimed;
  assign hold_claimed = s3.valid && s3.lane && ((s3.op == CMD_RD_SHARED) || (s3.op == CMD_RD_UNIQUE)) &&
                        allocate_candidate_valid && (allocate_candidate == hold_candidate);

  always_comb begin
    s0 = '0;
    if (replay_go) begin
      s0.valid = 1'b1;
      s0.replay = 1'b1;
      s0.op = {2'b00, replay_op};
      s0.source = replay_source;
      s0.line = replay_line;
      s0.dir_read = 1'b1;
      s0.replay_entry = replay_entry;
      s0.replay_record = replay_record;
      s0.replay_record_bad = replay_record_bad;
      s0.replay_way = replay_way;
      s0.replay_remaining = replay_remaining;
      s0.replay_deferred = replay_deferred;
    end else begin
      s0.valid = lane_valid && !lane_return && !lane_victim;
      s0.lane = s0.valid;
      s0.op = lane_op;
      s0.port = cmd[CMD_PORT_BIT];
      s0.id = cmd[CMD_ID_LSB +: 8];
      s0.source = cmd[CMD_SRC_LSB +: 4];
      s0.line = lane_line;
      s0.dir_read = s0.valid && (lane_op <= CMD_EVICT);
      s0.orders = s0.valid && (lane_op <= CMD_WR_BACK);
      s0.held = s0.valid && (lane_op == CMD_WR_BACK) && hold_candidate_valid && !hold_claimed;
      s0.held_slot = hold_candidate;
    end
  end

  // The directory reads an offered replay's set in every idle lane cycle, before the table
  // has decided whether the entry still wants it, and only replay_go enters the pipeline.
  // That keeps the table's dependency logic off the macro inputs. A read that is not taken
  // costs no more than a write-buffer drain in that cycle.
  assign dir_read_valid = replay_try || (lane_valid && (lane_op <= CMD_EVICT));
  assign dir_read_set = replay_try ? replay_line[DIR_SET_BITS-1:0] : lane_line[DIR_SET_BITS-1:0];
  assign s0_tag_read = lane_valid && ((lane_op == CMD_RD_SHARED) || (lane_op == CMD_RD_UNIQUE));
  assign tag_lookup_valid = s0_tag_read;
  assign tag_lookup_set = s0.line[CACHE_SET_BITS-1:0];
  assign match_line = s1.line;
  assign match_valid = s1.lane;
  assign hold_valid = s0.held;

  // A displacing spill covers the displaced line, known here only by set and partial tag
  logic displacing;
  logic [DEP_BITS-1:0] displaced_onehot;

  assign displacing = spill_valid && spill_occupied;

  always_comb begin
    allocated_onehot = '0;
    displaced_onehot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      allocated_onehot[e] = allocate_valid && !allocate_replay && (allocate_entry == 6'(e));
    end
    for (int t = 0; t < SPILL_TRACKERS; t++) begin
      displaced_onehot[ENTRIES + t] = displacing && (tracker_candidate == 3'(t));
    end
  end

  function automatic logic covers(input logic [DIR_SET_BITS-1:0] set, input logic [PARTIAL_TAG_BITS-1:0] partial,
                                  input logic [DIR_SET_BITS+PARTIAL_TAG_BITS-1:0] address);
    return (address[DIR_SET_BITS-1:0] == set) && (address[DIR_SET_BITS +: PARTIAL_TAG_BITS] == partial);
  endfunction

  // Trackers that the sequencer gives a line in this cycle or the next are not yet in
  // the address match, so each stage adds them for its own line
  function automatic logic [SPILL_TRACKERS-1:0] assigned(input logic valid, input logic [2:0] tracker,
                                                       input logic [LOCAL_LINE_BITS-1:0] assigned_line,
                                                       input logic [LOCAL_LINE_BITS-1:0] line);
    return (valid && (assigned_line == line)) ? (SPILL_TRACKERS'(1) << tracker) : '0;
  endfunction

  // Allocation of the cycle before
  logic previous_allocate_valid;
  logic [5:0] previous_allocate_entry;
  logic [15:0] previous_allocate_targets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocate_valid <= 1'b0;
    end else begin
      previous_allocate_valid <= allocate_valid;
    end
    previous_allocate_entry <= allocate_entry;
    previous_allocate_targets <= allocate_targets;
  end

  // S0 to S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1 <= '0;
      s1_return <= 1'b0;
      s1_victim <= 1'b0;
    end else begin
      s1 <= s0;
      s1_return <= lane_return;
      s1_victim <= lane_victim;
    end
    s1_return_port <= cmd[CMD_PORT_BIT];
    s1_tag_read <= s0_tag_read;
    s1_ack_slot <= cmd[CMD_SLOT_LSB +: 6];
    s1_ack_data <= cmd[CMD_ACK_DATA_BIT];
    s1_ack_pending <= cmd[CMD_ACK_WB_PENDING_BIT];
    s1_dep_add <= replay_go ? {replay_trackers, {ENTRIES{1'b0}}} : '0;
  end

  // S1: macro outputs, acknowledges, queue heads
  // The table is matched here from the registered line, not from the own lane's pins,
  // and the match is registered for S2. What the table takes in this cycle is added.
  assign s1_deps = s1_dep_add & ~entry_freed;
  assign ack_valid = s1.valid && s1.lane && (s1.op == CMD_SNP_ACK);
  assign ack_slot = s1_ack_slot;
  assign ack_data = s1_ack_data;
  assign ack_pending = s1_ack_pending;
  assign return_pop = s1_return;
  assign return_pop_port = s1_return_port;
  assign victim_pop = s1_victim;

  // Compare with the three older lookups in flight
  logic s1_cancel;
  assign s1_cancel = s1.lane && ((s2.valid && s2.orders && (s2.line == s1.line)) ||
                                 (s3.valid && s3.orders && (s3.line == s1.line)) ||
                                 (s4_valid_orders && (s4_line == s1.line)));

  logic [26:0] s2_tags [8];
  logic [7:0] s2_tag_parity;
  logic [RECORD_DATA_BITS-1:0] s2_records [8];
  logic [DIR_TAG_BITS-1:0] s2_tag;
  logic s2_same_line_two;
  logic [8*6-1:0] s2_syndrome;
  logic [7:0] s2_overall;
  logic s2_from_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2 <= '0;
      s2_return <= 1'b0;
      s2_victim <= 1'b0;
    end else begin
      s2 <= s1;
      s2.cancel <= s1_cancel;
      s2_return <= s1_return;
      s2_victim <= s1_victim;
    end
    s2_deps <= s1_deps | ((s4_line == s1.line) ? allocated_onehot : '0) |
               (covers(spill_set, spill_partial, s1.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ? displaced_onehot : '0) |
               {assigned(assign_valid, assign_tracker, assign_line, s1.line), {ENTRIES{1'b0}}};
    for (int w = 0; w < 8; w++) begin
      s2_tags[w] <= tag_read_data[32*w +: 27];
    end
    // A copy of the directory tag for the record compares, which load it heavily
    s2_tag <= s1.line[LOCAL_LINE_BITS-1:DIR_SET_BITS];
    s2_tag_parity <= tag_read_parity;
    s2_same_line_two <= s3.line == s1.line;
    s2_syndrome <= dir_read_syndrome;
    s2_overall <= dir_read_overall;
    s2_from_macro <= dir_read_from_macro;
    s2_tag_read <= s1_tag_read;
    for (int w = 0; w < 8; w++) begin
      s2_records[w] <= dir_read_data[RECORD_BITS*w +: RECORD_DATA_BITS];
    end
    s2_return_present <= return_present;
    s2_return_entry <= return_entry;
    s2_return_kind <= return_kind;
    s2_return_id <= return_id;
    s2_return_port <= s1_return_port;
    s2_victim_slot <= victim_slot;
    s2_victim_line <= victim_line;
  end

  // S2: tag compare and record decode
  logic [7:0] way_hit;
  logic s2_hit;
  logic [2:0] s2_hit_way;
  logic [RECORD_DATA_BITS-1:0] s2_decoded [8];
  logic [7:0] s2_corrected;
  logic [7:0] s2_bad;

  for (genvar w = 0; w < 8; w++) begin : g_way
    logic [26:0] entry;
    assign entry = s2_tags[w];
    assign way_hit[w] = entry[25] && !entry[26] && !s2_tag_parity[w] &&
                        (entry[24:0] == s2.line[LOCAL_LINE_BITS-1:CACHE_SET_BITS]);

    slc_dir_ecc_correct u_correct (
      .raw_data(s2_records[w]),
      .syndrome(s2_syndrome[6*w +: 6] & {6{s2_from_macro}}),
      .overall(s2_overall[w] && s2_from_macro),
      .data(s2_decoded[w]),
      .corrected(s2_corrected[w]),
      .uncorrectable(s2_bad[w])
    );
  end

  always_comb begin
    s2_hit_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (way_hit[w]) begin
        s2_hit_way = 3'(w);
      end
    end
  end

  assign s2_hit = s2_tag_read && (|way_hit);
  assign hit_first_ways = {8{s2.valid && s2_tag_read}} & way_hit;
  assign hit_first_set = s2.line[CACHE_SET_BITS-1:0];
  assign join_source = s2.source;
  assign join_line = s2.line;

  // Read beat 0 of a late response or victim
  logic s2_fill_read;
  logic s3_fill_read;
  assign s2_fill_read = (s2_return && s2_return_present && (s2_return_kind == RSP_DATA)) || s2_victim;

  // S2: newest set contents and record compares
  // The lookup two ahead is building its set in S4 and the one three ahead holds it in
  // S5. The lookup one ahead is not forwarded: S3 holds back on its write instead.
  // Each source is compared on its own and the results are selected, so the compare
  // never waits for the selected record.
  function automatic logic [1:0] compare_record(input logic [1:0] state, input logic [DIR_TAG_BITS-1:0] record_tag,
                                                input logic [DIR_TAG_BITS-1:0] tag);
    return {(state != STATE_INVALID) && (record_tag == tag), state == STATE_INVALID};
  endfunction

  function automatic logic [1:0] compare_summary(input logic summary_valid,
                                                 input logic [PARTIAL_TAG_BITS-1:0] summary_tag,
                                                 input logic [PARTIAL_TAG_BITS-1:0] partial);
    return {summary_valid && (summary_tag == partial), !summary_valid};
  endfunction

  function automatic logic [3:0] merge_compare(input logic [1:0] record_bits, input logic [1:0] summary_bits);
    return {record_bits[1], summary_bits[1], record_bits[0], summary_bits[0]};
  endfunction

  logic forward_two;
  logic forward_three;
  record_t s2_current [8];
  logic [3:0] s2_compare [8];
  logic [3:0] macro_compare [8];
  logic [3:0] three_compare [8];
  logic [3:0] two_compare [8];
  logic s2_refetched_match;
  logic [AGENTS-1:0] agent_bit;
  logic [PARTIAL_TAG_BITS-1:0] s2_partial;

  assign forward_two = s4_write && (s4_set == s2.line[DIR_SET_BITS-1:0]);
  assign forward_three = s5_write && (s5_set == s2.line[DIR_SET_BITS-1:0]);
  assign s2_partial = s2_tag[PARTIAL_TAG_BITS-1:0];
  assign s2_refetched_match = (s2.replay_record_bad || (s2.replay_record[RECORD_STATE_LSB +: 2] != STATE_INVALID)) &&
                              (s2.replay_record[RECORD_TAG_LSB +: DIR_TAG_BITS] == s2_tag);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (forward_two) begin
        s2_current[w] = s4_records[w];
      end else if (forward_three) begin
        s2_current[w] = s5_records[w];
      end else begin
        s2_current[w] = treat_bad(record_t'(s2_decoded[w]), s2_bad[w]);
      end
      macro_compare[w] = merge_compare(
          compare_record(s2_bad[w] ? STATE_UNIQUE : s2_decoded[w][RECORD_STATE_LSB +: 2],
                         s2_decoded[w][RECORD_TAG_LSB +: DIR_TAG_BITS], s2_tag),
          compare_summary(s2_bad[w] || s2_decoded[w][RECORD_SUMMARY_VALID_BIT],
                          s2_decoded[w][RECORD_SUMMARY_TAG_LSB +: PARTIAL_TAG_BITS], s2_partial));
      three_compare[w] = merge_compare(compare_record(s5_records[w].state, s5_records[w].tag, s2_tag),
                                       compare_summary(s5_records[w].summary_valid, s5_records[w].summary_tag, s2_partial));
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s2_compare[w] = forward_two ? two_compare[w] : forward_three ? three_compare[w] : macro_compare[w];
    end
  end

  // Trackers given this line now or in the next cycle, and those a writeback may join
  logic [SPILL_TRACKERS-1:0] s2_assigned;
  logic [SPILL_TRACKERS-1:0] s2_assigned_join;

  assign s2_assigned = assigned(assign_valid, assign_tracker, assign_line, s2.line) |
                       assigned(assign_next_valid, assign_next_tracker, assign_next_line, s2.line);
  assign s2_assigned_join = (assign_targets[s2.source] ? assigned(assign_valid, assign_tracker, assign_line, s2.line) : '0) |
                            (assign_next_targets[s2.source] ?
                             assigned(assign_next_valid, assign_next_tracker, assign_next_line, s2.line) : '0);

  // A tracker moves a record of this set, or is about to take one
  logic s2_set_moving;

  always_comb begin
    s2_set_moving = (spill_valid && (spill_set == s2.line[DIR_SET_BITS-1:0])) ||
                    (assign_valid && (assign_line[DIR_SET_BITS-1:0] == s2.line[DIR_SET_BITS-1:0])) ||
                    (assign_next_valid && (assign_next_line[DIR_SET_BITS-1:0] == s2.line[DIR_SET_BITS-1:0]));
    for (int t = 0; t < SPILL_TRACKERS; t++) begin
      s2_set_moving = s2_set_moving || (tracker_busy[t] && (tracker_moving_set[t] == s2.line[DIR_SET_BITS-1:0]));
    end
  end

  // The lookup one ahead is in S3 and may spill the record of a way into its slot,
  // displacing the record that the slot's summary names
  record_t current [8];
  logic [7:0] s2_displaced_match;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s2_displaced_match[w] = (s3.line[DIR_SET_BITS-1:0] == s2.line[DIR_SET_BITS-1:0]) &&
                              (current[w].summary_tag == s2_partial);
    end
  end

  logic s3_hit;
  logic [2:0] s3_hit_way;
  logic [7:0] s3_way_hit;
  logic [3:0] s3_compare [8];
  logic s3_from_macro;
  logic [7:0] s3_corrected;
  logic [7:0] s3_bad;
  logic s3_refetched_match;
  logic same_set_ahead;
  logic same_line_ahead;
  logic same_line_two;
  logic [7:0] displaced_match;
  logic [DEP_BITS-1:0] s3_joinable;
  logic [SPILL_TRACKERS-1:0] s3_assigned_join;
  logic [SPILL_TRACKERS-1:0] s3_displaced_join;
  logic s3_evicting;
  logic [SPILL_TRACKERS-1:0] s3_partial_join;
  logic s3_set_moving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3 <= '0;
      s3_return <= 1'b0;
      s3_victim <= 1'b0;
    end else begin
      s3 <= s2;
      s3_return <= s2_return;
      s3_victim <= s2_victim;
    end
    s3_deps <= ((table_match | s2_deps) & ~entry_freed) | ((s4_line == s2.line) ? allocated_onehot : '0) |
               (covers(spill_set, spill_partial, s2.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ? displaced_onehot : '0) |
               {s2_assigned, {ENTRIES{1'b0}}};
    s3_assigned_join <= s2_assigned_join;
    s3_evicting <= spill_evicting && (evict_set == s2.line[DIR_SET_BITS-1:0]);
    s3_displaced_join <= covers(spill_set, spill_partial, s2.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ?
                         displaced_onehot[DEP_BITS-1:ENTRIES] : '0;
    s3_hit <= s2_hit;
    s3_hit_way <= s2_hit_way;
    s3_way_hit <= way_hit;
    current <= s2_current;
    s3_compare <= s2_compare;
    s3_from_macro <= !forward_two && !forward_three;
    s3_corrected <= s2_corrected;
    s3_bad <= s2_bad;
    s3_refetched_match <= s2_refetched_match;
    agent_bit <= AGENTS'(1) << s2.source;
    same_set_ahead <= s3.line[DIR_SET_BITS-1:0] == s2.line[DIR_SET_BITS-1:0];
    same_line_ahead <= s3.line == s2.line;
    same_line_two <= s2_same_line_two;
    displaced_match <= s2_displaced_match;
    s3_joinable <= joinable;
    s3_partial_join <= joinable[DEP_BITS-1:ENTRIES] & tracker_partial_valid;
    s3_set_moving <= s2_set_moving;
    s3_fill_read <= s2_fill_read;
    s3_return_present <= s2_return_present;
    s3_return_entry <= s2_return_entry;
    s3_return_kind <= s2_return_kind;
    s3_return_id <= s2_return_id;
    s3_return_port <= s2_return_port;
    s3_victim_slot <= s2_victim_slot;
    s3_victim_line <= s2_victim_line;
  end

  assign response_read = s2_fill_read || s3_fill_read;
  assign response_slot = s2_fill_read ? (s2_victim ? s2_victim_slot : s2_return_entry) :
                                        (s3_victim ? s3_victim_slot : s3_return_entry);
  assign response_beat = !s2_fill_read;

  // S3: directory verdict
  // S3 decides what the lookup does and which ways it writes. S4 builds the records.
  logic [7:0] record_hit;
  logic [7:0] summary_hit;
  logic [7:0] record_free;
  logic [7:0] slot_free;
  logic any_record_hit;
  logic [2:0] record_hit_way;
  logic any_free;
  logic [2:0] free_way;
  logic any_slot_free;
  logic [2:0] slot_free_way;
  logic [2:0] summary_way;
  logic [2:0] rotate_way;
  record_t refetched;
  logic swap;
  logic lane_refetch;
  logic is_read;
  logic is_shared_read;
  logic is_writeback;
  logic is_evict;

  assign is_read = s3.valid && (s3.op == CMD_RD_SHARED || s3.op == CMD_RD_UNIQUE);
  assign is_shared_read = s3.op == CMD_RD_SHARED;
  assign is_writeback = s3.valid && (s3.op == CMD_WR_BACK);
  assign is_evict = s3.valid && s3.lane && (s3.op == CMD_EVICT);

  for (genvar w = 0; w < 8; w++) begin : g_verdict
    assign record_hit[w] = s3_compare[w][3];
    assign summary_hit[w] = s3_compare[w][2];
    assign record_free[w] = s3_compare[w][1];
    assign slot_free[w] = s3_compare[w][0];
  end

  // A line has at most one record in a set
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) s3.valid |-> $onehot0(record_hit));
`endif

  always_comb begin
    record_hit_way = '0;
    free_way = '0;
    slot_free_way = '0;
    summary_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (record_hit[w]) begin
        record_hit_way = 3'(w);
      end
      if (record_free[w]) begin
        free_way = 3'(w);
      end
      if (slot_free[w]) begin
        slot_free_way = 3'(w);
      end
      if (summary_hit[w]) begin
        summary_way = 3'(w);
      end
    end
  end

  assign any_record_hit = |record_hit;
  assign any_free = |record_free;
  assign any_slot_free = |slot_free;

  // A refetched record replaces the directory record of its own slot
  assign refetched = treat_bad(record_t'(s3.replay_record), s3.replay_record_bad);
  assign swap = s3.replay && !any_record_hit && s3_refetched_match && summary_hit[s3.replay_way];

  // Holder fields of the record found for the line
  logic found_valid;
  logic [2:0] found_way;
  logic [1:0] found_state;
  logic [AGENTS-1:0] found_presence;
  logic [AGENTS-1:0] others;
  logic others_any;
  logic present;

  // Each way's holders are judged from its registers before the hit is known, so the
  // hit only selects one of eight bits
  logic [7:0] way_others;
  logic [7:0] way_present;

  always_comb begin
    found_state = any_record_hit ? '0 : refetched.state;
    found_presence = any_record_hit ? '0 : refetched.presence;
    for (int w = 0; w < 8; w++) begin
      found_state = found_state | ({2{record_hit[w]}} & current[w].state);
      found_presence = found_presence | ({AGENTS{record_hit[w]}} & current[w].presence);
      way_others[w] = |(current[w].presence & ~agent_bit);
      way_present[w] = current[w].presence[s3.source];
    end
  end

  assign found_valid = any_record_hit || swap;
  assign found_way = any_record_hit ? record_hit_way : s3.replay_way;
  assign others = found_presence & ~agent_bit;
  assign others_any = any_record_hit ? (|(record_hit & way_others)) : (|(refetched.presence & ~agent_bit));
  assign present = any_record_hit ? (|(record_hit & way_present)) : refetched.presence[s3.source];

  // The write of the lookup one ahead is not in this lookup's set yet. A lookup whose
  // record that write leaves alone is stacked on it at S4, an EVICT always, and any
  // other lookup is held back, because its verdict may be stale. A replay ahead that only
  // repairs a way's summary leaves that way's record alone.
  logic conflict;
  logic stacked;
  logic held_back;

  logic keeps_record;
  logic [7:0] stacked_touched;

  assign conflict = s4_write && same_set_ahead && s3.dir_read;
  assign keeps_record = any_record_hit && !(|(record_hit & s4_touched));
  assign stacked = conflict && (is_evict || ((is_read || is_writeback) && keeps_record));
  assign held_back = conflict && !stacked;

  logic [DEP_BITS-1:0] join_match;

  // A replay whose slot held another record repairs that summary, then tries the next
  // way whose summary names the line, because stale summaries can name it twice. So
  // does a replay whose slot was taken by another victim while it waited, since its
  // record may still sit in another slot, but that summary is no longer its own.
  logic stale_record;
  logic false_match;
  logic refetch_again;
  logic [7:0] other_summary;
  logic [2:0] next_refetch_way;

  // A lookup behind an older entry whose outcome is still to come must not act first
  logic defer;
  logic deferred_refetch;
  logic writeback_held;
  assign defer = s3.lane && is_read && ((|(verdict_pending & s3_deps[ENTRIES-1:0])) || held_back);
  // A writeback that could join a tracker still knowing its line only by set and partial
  // tag waits until the tracker has read the slot, since only then is it known whether
  // the agent holds the line. It replays until then, because the tracker never waits for it.
  logic join_unknown;
  assign join_unknown = |(s3_partial_join | s3_displaced_join);
  assign writeback_held = is_writeback && ((s3.lane && held_back) || join_unknown);
  assign deferred_refetch = s3.replay && s3.replay_deferred && !any_record_hit && (|summary_hit);

  // A line whose record the spill of the lookup one ahead displaces is covered by its tracker
  logic displaced_here;
  assign displaced_here = displacing && displaced_match[spill_way];

  // A replay of a line that a tracker covers waits for it and reads the spill line again.
  // So does every replay of a set whose spill line is being evicted, because the eviction
  // has read the slots and may give a tracker the record that the replay carries.
  logic replay_blocked;
  assign replay_blocked = s3.replay && ((!is_writeback && ((|s3_deps[DEP_BITS-1:ENTRIES]) || displaced_here)) ||
                                        s3_evicting);

  assign stale_record = s3.replay && !replay_blocked && !s3.replay_deferred && !any_record_hit && !swap;
  assign false_match = stale_record && summary_hit[s3.replay_way];
  assign other_summary = deferred_refetch ? summary_hit : (summary_hit & s3.replay_remaining);
  assign refetch_again = (stale_record && (|other_summary)) || deferred_refetch;

  always_comb begin
    next_refetch_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (other_summary[w]) begin
        next_refetch_way = 3'(w);
      end
    end
  end

  assign lane_refetch = s3.lane && !held_back && !any_record_hit && (|summary_hit) &&
                        (is_read || (is_writeback && !(|join_match)));

  logic [2:0] victim_way;
  logic need_spill;

  assign victim_way = any_free ? free_way : any_slot_free ? slot_free_way : rotate_way;
  assign need_spill = !any_free;

  // Outcome of the request on the record
  localparam logic [1:0] PRESENCE_AGENT = 2'd0;
  localparam logic [1:0] PRESENCE_ADD = 2'd1;
  localparam logic [1:0] PRESENCE_OTHERS = 2'd2;
  localparam logic [1:0] PRESENCE_FOUND = 2'd3;
  localparam logic [1:0] SUMMARY_FOUND = 2'd0;
  localparam logic [1:0] SUMMARY_VICTIM = 2'd1;
  localparam logic [1:0] SUMMARY_DISPLACED = 2'd2;

  logic write_record;
  logic first_valid;
  logic [2:0] write_way;
  logic [1:0] presence_select;
  logic [1:0] new_state;
  logic [1:0] summary_select;
  logic repair_valid;
  logic [AGENTS-1:0] targets;
  logic accepted_writeback;
  logic joined;

  // Entries allocated in this cycle or the one before were not yet seen at S2
  logic [ENTRIES-1:0] late_joinable;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      late_joinable[e] = (allocate_valid && (allocate_entry == 6'(e)) && same_line_ahead &&
                          allocate_targets[s3.source]) ||
                         (previous_allocate_valid && (previous_allocate_entry == 6'(e)) &&
                          same_line_two && previous_allocate_targets[s3.source]);
    end
  end

  // Trackers taken by the spill of the lookup two ahead, or given this line since S2,
  // were not yet in the registered join match
  assign join_match = s3_joinable | {s3_assigned_join | s3_displaced_join, late_joinable};

  always_comb begin
    write_record = 1'b0;
    first_valid = 1'b0;
    write_way = found_way;
    presence_select = PRESENCE_FOUND;
    new_state = found_state;
    summary_select = SUMMARY_FOUND;
    targets = '0;
    accepted_writeback = 1'b0;
    joined = 1'b0;
    if (is_read && !lane_refetch) begin
      first_valid = 1'b1;
      write_record = 1'b1;
      if (found_valid) begin
        if (!is_shared_read) begin
          targets = others;
          presence_select = PRESENCE_AGENT;
          new_state = STATE_UNIQUE;
        end else if ((found_state == STATE_UNIQUE) && others_any) begin
          targets = others;
          presence_select = PRESENCE_AGENT;
          new_state = STATE_SHARED;
        end else begin
          write_record = swap || (found_state != STATE_SHARED) || !present;
          presence_select = PRESENCE_ADD;
          new_state = STATE_SHARED;
        end
      end else begin
        write_way = victim_way;
        presence_select = PRESENCE_AGENT;
        new_state = is_shared_read ? STATE_SHARED : STATE_UNIQUE;
        summary_select = SUMMARY_VICTIM;
      end
    end else if (is_writeback && !lane_refetch) begin
      first_valid = 1'b1;
      // A writeback joins every waiting back-invalidation of its line to its agent, also
      // when it is accepted from its record
      if (found_valid && (found_state == STATE_UNIQUE) && present) begin
        accepted_writeback = 1'b1;
        joined = |join_match;
        write_record = 1'b1;
        presence_select = PRESENCE_OTHERS;
        new_state = others_any ? STATE_UNIQUE : STATE_INVALID;
      end else if (|join_match) begin
        accepted_writeback = 1'b1;
        joined = 1'b1;
        write_record = swap;
      end else begin
        write_record = swap;
      end
    end else if (is_evict) begin
      // A stacked EVICT finds its record again at S4. An EVICT of a line with a pending
      // request changes nothing.
      first_valid = 1'b1;
      write_record = (stacked || (found_valid && present)) && !s3.cancel && !(|s3_deps) && !displaced_here;
      presence_select = PRESENCE_OTHERS;
      new_state = others_any ? found_state : STATE_INVALID;
    end
    // The swapped-in record carries the summary of the record that leaves
    if (swap) begin
      summary_select = SUMMARY_DISPLACED;
    end
    if (refetch_again) begin
      write_record = false_match;
      first_valid = 1'b0;
      targets = '0;
      accepted_writeback = 1'b0;
      joined = 1'b0;
    end
    if (defer || replay_blocked || writeback_held) begin
      write_record = 1'b0;
      targets = '0;
      accepted_writeback = 1'b0;
      joined = 1'b0;
    end
  end

  assign repair_valid = false_match && (refetch_again || !((write_way == s3.replay_way) && need_spill));

  // Resources
  logic spill_wanted;
  logic ordered;
  logic needs_entry;
  logic no_entry;
  logic no_tracker;
  logic retry;
  logic data_fixed;

  assign spill_wanted = is_read && !lane_refetch && !refetch_again && !defer && !replay_blocked && !found_valid && need_spill;
  assign ordered = s3.cancel || (|s3_deps) || displaced_here || held_back;
  assign needs_entry = s3.lane && ((is_read && (ordered || lane_refetch || (targets != '0) || !s3_hit)) ||
                                   (is_writeback && (accepted_writeback || lane_refetch || writeback_held)));
  // The candidate may be the entry that the lookup one ahead allocates in this cycle
  assign no_entry = needs_entry && (is_writeback ? !s3.held :
                                    (!allocate_candidate_valid ||
                                     (allocate_valid && !allocate_replay && (allocate_entry == allocate_candidate))));
  assign no_tracker = spill_wanted && !tracker_available;

  // A record is displaced only when no request of its line is pending and no tracker
  // moves a record of the set, so a line never has two records. This holds for the victim
  // of an allocation and for the record that a swap writes back into the slot.
  logic displace_retry;

  assign victim_set = s3.line[DIR_SET_BITS-1:0];
  for (genvar w = 0; w < 8; w++) begin : g_victim_tag
    assign victim_tags[w] = current[w].tag;
  end

  assign displace_retry = (spill_wanted && (s3_set_moving || victim_pending[victim_way])) ||
                          (swap && (current[s3.replay_way].state != STATE_INVALID) &&
                           (s3_set_moving || victim_pending[s3.replay_way]));
  assign retry = no_entry || no_tracker || displace_retry;
  assign data_fixed = s3.lane && is_read && !needs_entry && !retry;

  // A joining writeback needs only its held slot and never a tracker, so its retry is
  // that of a missing slot alone. This keeps the entry search off the join registers.
  logic join_retry;
  assign join_retry = s3.lane && !s3.held;

  logic commit_write;
  assign commit_write = write_record && !retry && !lane_refetch;

  // Replays never meet the write of the lookup one ahead
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) s3.valid && s3.replay |-> !conflict);
`endif

  // Entry allocation and replay results, applied from S4
  logic next_allocate_valid;
  logic [1:0] next_allocate_kind;
  logic next_allocate_late;
  logic next_allocate_install;
  logic next_allocate_data;
  logic next_allocate_write_spill;
  logic [15:0] next_allocate_targets;
  logic [DEP_BITS-1:0] allocate_deps_q;
  logic [5:0] next_allocate_entry;
  logic [ENTRIES-1:0] join_entries_q;
  logic [SPILL_TRACKERS-1:0] join_trackers_q;
  logic join_cancel;

  assign next_allocate_entry = s3.replay ? s3.replay_entry : (is_writeback ? s3.held_slot : allocate_candidate);

  always_comb begin
    next_allocate_valid = 1'b0;
    next_allocate_targets = targets;
    next_allocate_late = 1'b1;
    next_allocate_kind = RSP_DATA;
    next_allocate_install = 1'b0;
    next_allocate_data = 1'b0;
    next_allocate_write_spill = swap;
    if (s3.replay) begin
      next_allocate_valid = 1'b1;
      if (refetch_again || replay_blocked || writeback_held) begin
        next_allocate_targets = '0;
        next_allocate_write_spill = 1'b0;
      end else if (no_tracker || displace_retry) begin
        next_allocate_kind = RSP_RETRY;
        next_allocate_targets = '0;
        next_allocate_write_spill = 1'b0;
      end else if (is_read) begin
        next_allocate_data = 1'b1;
      end else begin
        next_allocate_kind = accepted_writeback ? RSP_DONE : RSP_ERROR;
        next_allocate_install = accepted_writeback;
      end
    end else if (needs_entry && !retry) begin
      next_allocate_valid = 1'b1;
      if (is_read) begin
        next_allocate_data = !lane_refetch;
      end else begin
        next_allocate_late = lane_refetch || writeback_held;
        next_allocate_kind = RSP_DONE;
        next_allocate_install = accepted_writeback && !lane_refetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
      join_entries_q <= '0;
      join_trackers_q <= '0;
      join_cancel <= 1'b0;
      release_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      allocate_valid <= next_allocate_valid;
      // A writeback satisfies every entry and tracker waiting for it on its line
      join_entries_q <= (joined && !join_retry) ? join_match[ENTRIES-1:0] : '0;
      join_trackers_q <= (joined && !join_retry) ? join_match[DEP_BITS-1:ENTRIES] : '0;
      join_cancel <= displace_retry;
      release_valid <= s3.lane && s3.held && !(next_allocate_valid && !s3.replay);
      spill_valid <= commit_write && spill_wanted;
    end
    spill_occupied <= current[victim_way].summary_valid;
    spill_partial <= current[victim_way].summary_tag;
    allocate_replay <= s3.replay;
    allocate_entry <= next_allocate_entry;
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_onehot[e] <= next_allocate_entry == 6'(e);
    end
    allocate_op <= s3.op[1:0];
    allocate_port <= s3.port;
    allocate_id <= s3.id;
    allocate_source <= s3.source;
    allocate_line <= s3.line;
    allocate_deps_q <= replay_blocked ? (s3_deps | (displaced_here ? displaced_onehot : '0)) :
                       joined ? '0 :
                       ((s3_deps & ~entry_freed) | (same_line_ahead ? allocated_onehot : '0) |
                        ((displaced_here && !is_writeback) ? displaced_onehot : '0));
    allocate_refetch <= lane_refetch || refetch_again || replay_blocked;
    allocate_deferred <= defer || writeback_held;
    // A swap writes the displaced record back into the slot it came from, which is not
    // the first summary match after a false one
    allocate_refetch_way <= replay_blocked ? s3.replay_way : refetch_again ? next_refetch_way :
                            s3.replay ? s3.replay_way : summary_way;
    allocate_refetch_remaining <= replay_blocked ? s3.replay_remaining :
                                  refetch_again ? (other_summary & ~(8'd1 << next_refetch_way)) :
                                  (defer || writeback_held) ? '1 : (summary_hit & ~(8'd1 << summary_way));
    allocate_targets <= next_allocate_targets;
    allocate_late <= next_allocate_late;
    allocate_kind <= next_allocate_kind;
    allocate_install <= next_allocate_install;
    allocate_data <= next_allocate_data;
    allocate_write_spill <= next_allocate_write_spill;
    allocate_spill_record <= (current[s3.replay_way].state != STATE_INVALID) ? current[s3.replay_way] : '0;
    join_writer <= s3.replay ? s3.replay_entry : s3.held_slot;
    release_slot <= s3.held_slot;
    spill_set <= s3.line[DIR_SET_BITS-1:0];
    spill_way <= victim_way;
  end

  assign allocate_deps = allocate_deps_q & ~entry_freed;

  // A replay that swaps and is retried joins nothing. That is applied after the join
  // registers, to keep the victim compare off their inputs.
  assign join_entries = join_cancel ? '0 : join_entries_q;
  assign join_trackers = join_cancel ? '0 : join_trackers_q;

  // S3 to S4: the recipe of the new set
  logic s4_replay;
  logic s5_replay;
  logic s4_stacked;
  logic s4_evict;
  logic s4_same_line;
  logic s4_keeps_record;
  logic [2:0] s5_first_way;
  logic s5_first_write;
  logic s4_first_valid;
  logic [2:0] s4_write_way;
  logic [2:0] s4_found_way;
  logic s4_found_refetched;
  logic [1:0] s4_presence_select;
  logic [1:0] s4_new_state;
  logic [1:0] s4_summary_select;
  logic s4_need_spill;
  logic s4_repair_valid;
  logic [2:0] s4_replay_way;
  logic [3:0] s4_source;
  record_t s4_refetched;
  record_t s4_current [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_write <= 1'b0;
      s5_write <= 1'b0;
      s4_valid_orders <= 1'b0;
      rotate_way <= '0;
    end else begin
      s4_write <= commit_write;
      s5_write <= s4_write;
      s4_valid_orders <= s3.valid && s3.orders;
      if (spill_valid) begin
        rotate_way <= rotate_way + 1'b1;
      end
    end
    s4_touched <= (is_evict && conflict) ? stacked_touched : ((first_valid ? 8'd1 : 8'd0) << write_way);
    s4_set <= s3.line[DIR_SET_BITS-1:0];
    s4_line <= s3.line;
    s4_replay <= s3.replay;
    s5_replay <= s4_replay;
    s4_stacked <= stacked;
    s4_evict <= is_evict;
    s4_same_line <= same_line_ahead;
    s4_keeps_record <= keeps_record;
    s4_first_valid <= first_valid;
    s4_write_way <= write_way;
    s4_found_way <= found_way;
    s4_found_refetched <= !any_record_hit;
    s4_presence_select <= presence_select;
    s4_new_state <= new_state;
    s4_summary_select <= summary_select;
    s4_need_spill <= need_spill;
    s4_repair_valid <= repair_valid;
    s4_replay_way <= s3.replay_way;
    s4_source <= s3.source;
    s4_refetched <= refetched;
    s4_current <= current;
  end

  // S4: build the new set
  // A stacked lookup builds on the set that the lookup one ahead has just written. A
  // stacked EVICT finds its record where that lookup put it, or where it was if that
  // lookup wrote another line and left the way alone. Every way forms the record that
  // the lookup would write there from its own registers, and the chosen way then takes
  // it, so no record passes a way select before it is built.
  record_t base [8];
  record_t candidate [8];
  record_t evict_candidate [8];
  logic [7:0] here;
  logic stacked_evict;
  logic [2:0] evict_way;
  logic evict_valid;
  logic [2:0] first_way;
  logic first_write;
  logic [AGENTS-1:0] s4_agent;
  record_t victim;
  logic [PARTIAL_TAG_BITS-1:0] repaired_tag;

  assign s4_agent = AGENTS'(1) << s4_source;
  assign stacked_evict = s4_stacked && s4_evict;
  assign evict_way = s4_same_line ? s5_first_way : s4_found_way;
  assign evict_valid = s4_same_line ? (s5_first_write && (s5_records[evict_way].state != STATE_INVALID)) :
                                      s4_keeps_record;
  assign repaired_tag = s4_refetched.tag[PARTIAL_TAG_BITS-1:0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      record_t found_here;
      logic [AGENTS-1:0] others_here;
      base[w] = s4_stacked ? s5_records[w] : s4_current[w];

      // Record written by the lookup
      found_here = s4_found_refetched ? s4_refetched : base[w];
      candidate[w] = found_here;
      candidate[w].tag = s4_line[LOCAL_LINE_BITS-1:DIR_SET_BITS];
      candidate[w].state = s4_new_state;
      case (s4_presence_select)
        PRESENCE_AGENT: candidate[w].presence = s4_agent;
        PRESENCE_ADD: candidate[w].presence = found_here.presence | s4_agent;
        PRESENCE_OTHERS: candidate[w].presence = found_here.presence & ~s4_agent;
        default: candidate[w].presence = found_here.presence;
      endcase
      case (s4_summary_select)
        SUMMARY_VICTIM: begin
          candidate[w].summary_valid = s4_need_spill || s4_current[w].summary_valid;
          candidate[w].summary_tag = s4_need_spill ? s4_current[w].tag[PARTIAL_TAG_BITS-1:0] : s4_current[w].summary_tag;
        end
        SUMMARY_DISPLACED: begin
          candidate[w].summary_valid = s4_current[w].state != STATE_INVALID;
          candidate[w].summary_tag = s4_current[w].tag[PARTIAL_TAG_BITS-1:0];
        end
        default: begin
        end
      endcase

      // Record of a stacked EVICT, unchanged where the agent is not a holder
      others_here = s5_records[w].presence & ~s4_agent;
      evict_candidate[w] = s5_records[w];
      evict_candidate[w].presence = others_here;
      evict_candidate[w].state = (others_here != '0) ? s5_records[w].state : STATE_INVALID;
    end
  end

  always_comb begin
    first_way = '0;
    for (int w = 0; w < 8; w++) begin
      here[w] = stacked_evict ? (evict_valid && (evict_way == 3'(w))) : (s4_first_valid && (s4_write_way == 3'(w)));
      s4_records[w] = here[w] ? (stacked_evict ? evict_candidate[w] : candidate[w]) : base[w];
      if (s4_repair_valid && (s4_replay_way == 3'(w))) begin
        s4_records[w].summary_valid = s4_refetched.state != STATE_INVALID;
        s4_records[w].summary_tag = repaired_tag;
      end
      first_way = first_way | (here[w] ? 3'(w) : 3'd0);
    end
  end

  assign first_write = |here;
  assign victim = s4_current[s4_write_way];
  assign spill_record = victim;

  // Ways that an EVICT in S3 writes when it is stacked on this one. That is its own record
  // if this write leaves it alone, and for an EVICT of the same line the way built here.
  // A stacked read or WR_BACK writes exactly its write_way, and every other lookup that
  // meets this write writes nothing, so the select needs no verdict.
  assign stacked_touched = same_line_ahead ? here : (record_hit & ~s4_touched);

  // The set that S3 decided on differs from the write ahead only in the ways it touches,
  // and in the summary that a replay ahead repairs
`ifndef SYNTHESIS
  for (genvar w = 0; w < 8; w++) begin : g_stacked_view
    logic repaired_here;
    assign repaired_here = s4_repair_valid && (s4_replay_way == 3'(w));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     conflict && !s4_touched[w] && !repaired_here |-> current[w] == s4_records[w]);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     conflict && !s4_touched[w] |-> current[w].tag == s4_records[w].tag &&
                                                    current[w].state == s4_records[w].state &&
                                                    current[w].presence == s4_records[w].presence);
  end
`endif

  // Compare the set being built with the line at S2
  // The same way by way build, on compare results of the registers
  logic [1:0] current_record_bits [8];
  logic [1:0] current_summary_bits [8];
  logic [7:0] current_partial_equal;
  logic [1:0] base_record_bits [8];
  logic [1:0] base_summary_bits [8];
  logic [1:0] refetched_summary_bits;
  logic [1:0] repaired_summary_bits;
  logic line_equal;

  assign line_equal = s4_line[LOCAL_LINE_BITS-1:DIR_SET_BITS] == s2_tag;
  assign refetched_summary_bits = compare_summary(s4_refetched.summary_valid, s4_refetched.summary_tag, s2_partial);
  assign repaired_summary_bits = {(s4_refetched.state != STATE_INVALID) && (repaired_tag == s2_partial),
                                  s4_refetched.state == STATE_INVALID};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [1:0] record_bits;
      logic [1:0] summary_bits;
      logic [1:0] candidate_summary_bits;
      current_record_bits[w] = compare_record(s4_current[w].state, s4_current[w].tag, s2_tag);
      current_summary_bits[w] = compare_summary(s4_current[w].summary_valid, s4_current[w].summary_tag, s2_partial);
      current_partial_equal[w] = s4_current[w].tag[PARTIAL_TAG_BITS-1:0] == s2_partial;
      base_record_bits[w] = s4_stacked ? {three_compare[w][3], three_compare[w][1]} : current_record_bits[w];
      base_summary_bits[w] = s4_stacked ? {three_compare[w][2], three_compare[w][0]} : current_summary_bits[w];

      case (s4_summary_select)
        SUMMARY_VICTIM: candidate_summary_bits = s4_need_spill ? {current_partial_equal[w], 1'b0} : current_summary_bits[w];
        SUMMARY_DISPLACED: candidate_summary_bits = {(s4_current[w].state != STATE_INVALID) && current_partial_equal[w],
                                                     s4_current[w].state == STATE_INVALID};
        default: candidate_summary_bits = s4_found_refetched ? refetched_summary_bits : base_summary_bits[w];
      endcase

      record_bits = base_record_bits[w];
      summary_bits = base_summary_bits[w];
      if (here[w] && stacked_evict) begin
        record_bits = {(evict_candidate[w].state != STATE_INVALID) && line_equal, evict_candidate[w].state == STATE_INVALID};
      end else if (here[w]) begin
        record_bits = {(s4_new_state != STATE_INVALID) && line_equal, s4_new_state == STATE_INVALID};
        summary_bits = candidate_summary_bits;
      end
      if (s4_repair_valid && (s4_replay_way == 3'(w))) begin
        summary_bits = repaired_summary_bits;
      end
      two_compare[w] = merge_compare(record_bits, summary_bits);
    end
  end

  // S5: encode and push the registered set
  always_ff @(posedge clk) begin
    s5_set <= s4_set;
    s5_records <= s4_records;
    s5_first_way <= first_way;
    s5_first_write <= first_write;
  end

  for (genvar w = 0; w < 8; w++) begin : g_encode
    slc_dir_ecc_encode u_encode (
      .data(s5_records[w]),
      .record(dir_write_data[RECORD_BITS*w +: RECORD_BITS])
    );
  end

  assign dir_write_valid = s5_write;
  assign dir_write_replay = s5_replay;
  assign dir_write_set = s5_set;

  // Beat 1 of a fixed-slot hit or a fill-buffer response
  // Replacement is touched from here, a cycle after beat 0, to keep the hit compare off
  // the replacement state.
  logic hit_second_valid;
  assign hit_second_valid = s3.valid && s3_hit && s3.lane && is_read;
  // A read that waits for an older request of its line reads no beat 1, which leaves
  // the way pair to the sequencer that the older request may be waiting for
  assign hit_second_ways = {8{s3.valid && s3.lane && is_read && !s3.cancel && !(|s3_deps)}} & s3_way_hit;
  assign hit_second_set = s3.line[CACHE_SET_BITS-1:0];
  assign plru_touch_valid = hit_second_valid;
  assign plru_touch_set = s3.line[CACHE_SET_BITS-1:0];
  assign plru_touch_way = s3_hit_way;

  // A command after a read is at most a SNP_ACK, so the two beats never overlap
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !((|hit_first_ways) && (|hit_second_ways)));
`endif

  // Response registers
  logic s4_second_beat;
  logic s4_second_from_fill;
  logic [2:0] s4_kind;
  logic s4_port;
  logic [7:0] s4_id;

  logic beat0_valid;
  logic [2:0] beat0_kind;
  logic beat0_port;
  logic [7:0] beat0_id;
  logic beat0_two;
  logic beat0_from_fill;

  always_comb begin
    beat0_valid = 1'b0;
    beat0_kind = LANE_DONE;
    beat0_port = s3.port;
    beat0_id = s3.id;
    beat0_two = 1'b0;
    if (s3_victim) begin
      beat0_valid = 1'b1;
      beat0_kind = LANE_VICTIM;
      beat0_two = 1'b1;
    end else if (s3_return) begin
      beat0_valid = s3_return_present;
      beat0_kind = {1'b0, s3_return_kind};
      beat0_port = s3_return_port;
      beat0_id = s3_return_id;
      beat0_two = s3_return_kind == RSP_DATA;
    end else if (s3.lane) begin
      if (retry) begin
        beat0_valid = 1'b1;
        beat0_kind = LANE_RETRY;
      end else if (is_read) begin
        beat0_valid = data_fixed;
        beat0_kind = LANE_DATA;
        beat0_two = 1'b1;
      end else if (is_writeback) begin
        beat0_valid = !lane_refetch && !writeback_held;
        beat0_kind = accepted_writeback ? LANE_DONE : LANE_ERROR;
      end else if (s3.op == CMD_EVICT) begin
        beat0_valid = 1'b1;
        beat0_kind = LANE_DONE;
      end else if (s3.op != CMD_SNP_ACK) begin
        beat0_valid = 1'b1;
        beat0_kind = LANE_ERROR;
      end
    end
  end

  // The data of a beat that is not DATA or VICTIM is left as read, since the top
  // passes rsp_data on only with a DATA response.
  assign beat0_from_fill = s3_victim || s3_return;

  assign mem_request_taken = mem_request_valid && !s3_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      mem_valid <= 1'b0;
      s4_second_beat <= 1'b0;
    end else begin
      rsp_valid <= beat0_valid || s4_second_beat;
      mem_valid <= s3_victim || mem_request_valid;
      s4_second_beat <= beat0_valid && beat0_two;
    end
    if (s4_second_beat) begin
      rsp_kind <= s4_kind;
      rsp_port <= s4_port;
      rsp_id <= s4_id;
      rsp_beat <= 1'b1;
    end else begin
      rsp_kind <= beat0_kind;
      rsp_port <= beat0_port;
      rsp_id <= beat0_id;
      rsp_beat <= 1'b0;
    end
    rsp_data <= (s4_second_beat ? s4_second_from_fill : beat0_from_fill) ? fill_data : hit_data;
    s4_kind <= beat0_kind;
    s4_port <= beat0_port;
    s4_id <= beat0_id;
    s4_second_from_fill <= beat0_from_fill;
    mem_write <= s3_victim;
    mem_line <= s3_victim ? s3_victim_line : mem_request_line;
    mem_slot <= s3_victim ? s3_victim_slot : mem_request_slot;
  end

  // A slot never starts while beat 1 of the slot before is on the lane
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(beat0_valid && s4_second_beat));
`endif

  // Lookup credits
  logic [4:0] credits_due;
  logic [4:0] credits_queued;
  logic credit_now;
  logic credit_later;

  // Register a retired directory write before it is counted, because a drain depends on the
  // own lane's command of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_later <= 1'b0;
    end else begin
      credit_later <= dir_write_retired;
    end
  end

  logic replay_done_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_busy <= 1'b0;
      replay_done_empty <= 1'b0;
    end else begin
      replay_done_empty <= s3.valid && s3.replay && !commit_write;
      if (replay_go) begin
        replay_busy <= 1'b1;
      end else if (replay_done_empty || dir_replay_retired) begin
        replay_busy <= 1'b0;
      end
    end
  end

  // Keep the credits back once an offered replay has waited eight cycles, until it is taken.
  // Lane commands can otherwise take or clash with every free cycle, or keep the write of
  // the replay before in the buffer, for as long as the top has credits.
  logic [2:0] replay_wait;
  logic replay_starved;
  logic hold_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= '0;
      replay_starved <= 1'b0;
    end else begin
      if (replay_offered && !replay_taken) begin
        replay_wait <= replay_wait + 3'(replay_wait != 3'd7);
      end else begin
        replay_wait <= '0;
      end
      if (replay_taken || !replay_offered) begin
        replay_starved <= 1'b0;
      end else if (replay_wait == 3'd7) begin
        replay_starved <= 1'b1;
      end
    end
  end

  assign hold_credits = credit_hold || replay_starved;

  // Return the credit of a lookup that writes nothing straight from S3. The verdict comes late
  // in the cycle, so it only selects between counts prepared from registers.
  assign credit_now = s3.valid && s3.lane && !commit_write;
  assign credits_queued = credits_due + 5'(credit_later);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due <= '0;
      credit <= 1'b0;
    end else begin
      // Keep credits back while the sequencer waits for the data macros or a replay for the lane
      if (hold_credits) begin
        credits_due <= credit_now ? credits_queued + 5'd1 : credits_queued;
      end else if (credit_now) begin
        credits_due <= credits_queued;
      end else begin
        credits_due <= (credits_queued == '0) ? '0 : credits_queued - 5'd1;
      end
      credit <= !hold_credits && (credit_now || credit_later || (credits_due != '0));
    end
  end

  // Event pulses
  logic lookup_ecc;
  logic [2:0] ecc_way;
  logic ecc_bad;
  logic [7:0] ecc_seen;

  assign ecc_seen = (s3_corrected | s3_bad) & {8{s3.valid && s3.dir_read && s3_from_macro}};
  assign lookup_ecc = |ecc_seen;

  always_comb begin
    ecc_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (ecc_seen[w]) begin
        ecc_way = 3'(w);
      end
    end
    ecc_bad = s3_bad[ecc_way];
  end

  assign spill_ecc_taken = spill_ecc_valid && !lookup_ecc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      ecc_record <= '0;
    end else begin
      event_pulse <= '0;
      event_pulse[EVENT_LOOKUP] <= s3.valid && s3.lane;
      event_pulse[EVENT_HIT] <= s3.lane && is_read && s3_hit;
      event_pulse[EVENT_MISS] <= s3.lane && is_read && !s3_hit;
      event_pulse[EVENT_RETRY] <= (s3.lane && retry) || (s3_return && s3_return_present && (s3_return_kind == RSP_RETRY));
      event_pulse[EVENT_SPILL] <= spill_valid;
      event_pulse[EVENT_REFETCH] <= lane_refetch && !retry;
      if (lookup_ecc) begin
        event_pulse[EVENT_ECC_CORRECTED] <= !ecc_bad;
        event_pulse[EVENT_ECC_UNCORRECTABLE] <= ecc_bad;
        ecc_record <= {s3.line[DIR_SET_BITS-1:0], ecc_way};
      end else if (spill_ecc_valid) begin
        event_pulse[EVENT_ECC_CORRECTED] <= !spill_ecc_uncorrectable;
        event_pulse[EVENT_ECC_UNCORRECTABLE] <= spill_ecc_uncorrectable;
        ecc_record <= spill_ecc_record;
      end
    end
  end

endmodule
