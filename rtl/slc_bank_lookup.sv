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

  // Directory macros
  output logic dir_read_valid,
  output logic [DIR_SET_BITS-1:0] dir_read_set,
  input  logic [8*RECORD_BITS-1:0] dir_read_data,
  output logic dir_write_valid,
  output logic dir_write_replay,
  output logic [DIR_SET_BITS-1:0] dir_write_set,
  output logic [8*RECORD_BITS-1:0] dir_write_data,
  input  logic dir_write_retired,
  input  logic dir_replay_retired,

  // Data macros
  output logic hit_first_valid,
  output logic [2:0] hit_first_way,
  output logic [CACHE_SET_BITS-1:0] hit_first_set,
  output logic hit_second_valid,
  output logic [2:0] hit_second_way,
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
  output logic [EVENT_BITS-1:0] event_pulse,
  output logic [10:0] ecc_record
);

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
  logic [LOCAL_LINE_BITS-1:0] s4_line;
  logic [DEP_BITS-1:0] s1_deps;
  logic [DEP_BITS-1:0] allocated_onehot;

  logic lane_valid;
  logic [3:0] lane_op;
  logic lane_return;
  logic lane_victim;
  logic replay_go;
  logic s0_tag_read;
  logic s1_tag_read;
  logic s2_tag_read;
  logic [5:0] s1_ack_slot;
  logic s1_ack_data;
  logic s1_ack_pending;
  logic same_as_s1;
  logic same_as_s2;
  logic same_as_s3;
  logic s4_same_as_s1;
  logic s4_same_as_s2;
  logic s4_same_as_s3;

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
  // The take is registered towards the table, so skip the cycle after a take
  logic [LOCAL_LINE_BITS-1:0] lane_line;
  assign lane_line = cmd[CMD_LINE_LSB +: LOCAL_LINE_BITS];
  // One replay at a time, with its own write-buffer entry instead of a lookup credit
  logic replay_busy;
  assign replay_go = replay_valid && !cmd_valid && ready && !replay_taken && !replay_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_taken <= 1'b0;
    end else begin
      replay_taken <= replay_go;
    end
  end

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
      s0.held = s0.valid && (lane_op == CMD_WR_BACK) && hold_candidate_valid;
      s0.held_slot = hold_candidate;
    end
  end

  assign dir_read_valid = s0.dir_read;
  assign dir_read_set = s0.line[DIR_SET_BITS-1:0];
  assign s0_tag_read = !replay_go && lane_valid && ((lane_op == CMD_RD_SHARED) || (lane_op == CMD_RD_UNIQUE));
  assign tag_lookup_valid = s0_tag_read;
  assign tag_lookup_set = s0.line[CACHE_SET_BITS-1:0];
  assign match_line = lane_line;
  assign match_valid = s0.lane;
  assign hold_valid = s0.held;

  // Compare with the three older lookups in flight
  assign same_as_s1 = s1.valid && s1.orders && (s1.line == lane_line);
  assign same_as_s2 = s2.valid && s2.orders && (s2.line == lane_line);
  assign same_as_s3 = s3.valid && s3.orders && (s3.line == lane_line);
  assign s4_same_as_s1 = s4_line == s1.line;
  assign s4_same_as_s2 = s4_line == s2.line;
  assign s4_same_as_s3 = s4_line == s3.line;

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

  // S0 to S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1 <= '0;
      s1_return <= 1'b0;
      s1_victim <= 1'b0;
    end else begin
      s1 <= s0;
      s1.cancel <= s0.lane && (same_as_s1 || same_as_s2 || same_as_s3);
      s1_return <= lane_return;
      s1_victim <= lane_victim;
    end
    s1_return_port <= cmd[CMD_PORT_BIT];
    s1_tag_read <= s0_tag_read;
    s1_ack_slot <= cmd[CMD_SLOT_LSB +: 6];
    s1_ack_data <= cmd[CMD_ACK_DATA_BIT];
    s1_ack_pending <= cmd[CMD_ACK_WB_PENDING_BIT];
    s1_dep_add <= ((s4_line == lane_line) ? allocated_onehot : '0) |
                  (replay_go ? {replay_trackers, {ENTRIES{1'b0}}} : '0) |
                  (covers(spill_set, spill_partial, lane_line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ? displaced_onehot : '0);
  end

  // S1: macro outputs, acknowledges, queue heads
  assign s1_deps = (table_match | s1_dep_add) & ~entry_freed;
  assign ack_valid = s1.valid && s1.lane && (s1.op == CMD_SNP_ACK);
  assign ack_slot = s1_ack_slot;
  assign ack_data = s1_ack_data;
  assign ack_pending = s1_ack_pending;
  assign return_pop = s1_return;
  assign return_pop_port = s1_return_port;
  assign victim_pop = s1_victim;

  logic [255:0] s2_tags;
  logic [8*RECORD_BITS-1:0] s2_records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2 <= '0;
      s2_return <= 1'b0;
      s2_victim <= 1'b0;
    end else begin
      s2 <= s1;
      s2_return <= s1_return;
      s2_victim <= s1_victim;
    end
    s2_deps <= s1_deps | (s4_same_as_s1 ? allocated_onehot : '0) |
               (covers(spill_set, spill_partial, s1.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ? displaced_onehot : '0);
    s2_tags <= tag_read_data;
    s2_tag_read <= s1_tag_read;
    s2_records <= dir_read_data;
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
    logic [31:0] entry;
    assign entry = s2_tags[32*w +: 32];
    assign way_hit[w] = entry[25] && !entry[26] && !(^entry) &&
                        (entry[24:0] == s2.line[LOCAL_LINE_BITS-1:CACHE_SET_BITS]);

    slc_dir_ecc_decode u_decode (
      .record(s2_records[RECORD_BITS*w +: RECORD_BITS]),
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
  assign hit_first_valid = s2.valid && s2_hit;
  assign hit_first_way = s2_hit_way;
  assign hit_first_set = s2.line[CACHE_SET_BITS-1:0];
  assign plru_touch_valid = hit_first_valid;
  assign plru_touch_set = s2.line[CACHE_SET_BITS-1:0];
  assign plru_touch_way = s2_hit_way;
  assign join_source = s2.source;
  assign join_line = s2.line;

  // Read beat 0 of a late response or victim
  logic s2_fill_read;
  logic s3_fill_read;
  assign s2_fill_read = (s2_return && s2_return_present && (s2_return_kind == RSP_DATA)) || s2_victim;

  logic s3_hit;
  logic [2:0] s3_hit_way;
  record_t s3_decoded [8];
  logic [7:0] s3_corrected;
  logic [7:0] s3_bad;
  logic [DEP_BITS-1:0] s3_joinable;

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
    s3_deps <= (s2_deps & ~entry_freed) | (s4_same_as_s2 ? allocated_onehot : '0) |
               (covers(spill_set, spill_partial, s2.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]) ? displaced_onehot : '0);
    s3_hit <= s2_hit;
    s3_hit_way <= s2_hit_way;
    for (int w = 0; w < 8; w++) begin
      s3_decoded[w] <= s2_decoded[w];
    end
    s3_corrected <= s2_corrected;
    s3_bad <= s2_bad;
    s3_joinable <= joinable;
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

  // S3: newest set contents from the three writes just ahead
  // S3 registers the set it used and at most two changed records. S4 builds the new
  // set from them, so the verdict does not fan out into every record bit.
  logic s4_write;
  logic s4_replay;
  logic s5_replay;
  logic [DIR_SET_BITS-1:0] s4_set;
  record_t s4_current [8];
  logic [2:0] s4_first_way;
  record_t s4_first_record;
  logic s4_second_valid;
  logic [2:0] s4_second_way;
  record_t s4_second_record;
  record_t s4_records [8];
  logic s5_write;
  logic [DIR_SET_BITS-1:0] s5_set;
  record_t s5_records [8];
  logic s6_write;
  record_t s6_records [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s4_records[w] = s4_current[w];
      if (s4_first_way == 3'(w)) begin
        s4_records[w] = s4_first_record;
      end
      if (s4_second_valid && (s4_second_way == 3'(w))) begin
        s4_records[w] = s4_second_record;
      end
    end
  end

  logic forward_s4;
  logic forward_s5;
  logic forward_s6;
  record_t current [8];
  logic [7:0] current_bad;

  // Set compares are made one stage early, so S3 only selects
  logic same_set_next4;
  logic same_set_next5;
  logic same_set_next6;

  always_ff @(posedge clk) begin
    same_set_next4 <= s3.line[DIR_SET_BITS-1:0] == s2.line[DIR_SET_BITS-1:0];
    same_set_next5 <= s4_set == s2.line[DIR_SET_BITS-1:0];
    same_set_next6 <= s5_set == s2.line[DIR_SET_BITS-1:0];
  end

  assign forward_s4 = s4_write && same_set_next4;
  assign forward_s5 = s5_write && same_set_next5;
  assign forward_s6 = s6_write && same_set_next6;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (forward_s4) begin
        current[w] = s4_records[w];
        current_bad[w] = 1'b0;
      end else if (forward_s5) begin
        current[w] = s5_records[w];
        current_bad[w] = 1'b0;
      end else if (forward_s6) begin
        current[w] = s6_records[w];
        current_bad[w] = 1'b0;
      end else begin
        current[w] = treat_bad(s3_decoded[w], s3_bad[w]);
        current_bad[w] = s3_bad[w];
      end
    end
  end

  logic [DIR_TAG_BITS-1:0] line_tag;
  logic [PARTIAL_TAG_BITS-1:0] line_partial;
  assign line_tag = s3.line[LOCAL_LINE_BITS-1:DIR_SET_BITS];
  assign line_partial = s3.line[DIR_SET_BITS +: PARTIAL_TAG_BITS];

  // Record compares for each source of the set
  // The sets that S3 will take from S5 and S6 are still registers in S2, so they are
  // compared there. Only the macro set and the set one ahead are compared in S3.
  function automatic logic [3:0] compare_fields(input logic [1:0] state, input logic [DIR_TAG_BITS-1:0] record_tag,
                                                input logic summary_valid,
                                                input logic [PARTIAL_TAG_BITS-1:0] summary_tag,
                                                input logic [DIR_TAG_BITS-1:0] tag,
                                                input logic [PARTIAL_TAG_BITS-1:0] partial);
    return {(state != STATE_INVALID) && (record_tag == tag),
            summary_valid && (summary_tag == partial),
            state == STATE_INVALID,
            !summary_valid};
  endfunction

  logic [3:0] early_compare [8];
  logic early_valid;
  logic [3:0] early_compare_q [8];
  logic early_valid_q;
  logic [3:0] recent_compare [8];
  logic [3:0] macro_compare [8];
  logic [3:0] chosen_compare [8];

  always_comb begin
    early_valid = 1'b0;
    for (int w = 0; w < 8; w++) begin
      early_compare[w] = '0;
    end
    if (s4_write && (s4_set == s2.line[DIR_SET_BITS-1:0])) begin
      early_valid = 1'b1;
      for (int w = 0; w < 8; w++) begin
        early_compare[w] = compare_fields(s4_records[w].state, s4_records[w].tag, s4_records[w].summary_valid, s4_records[w].summary_tag, s2.line[LOCAL_LINE_BITS-1:DIR_SET_BITS], s2.line[DIR_SET_BITS +: PARTIAL_TAG_BITS]);
      end
    end else if (s5_write && (s5_set == s2.line[DIR_SET_BITS-1:0])) begin
      early_valid = 1'b1;
      for (int w = 0; w < 8; w++) begin
        early_compare[w] = compare_fields(s5_records[w].state, s5_records[w].tag, s5_records[w].summary_valid, s5_records[w].summary_tag, s2.line[LOCAL_LINE_BITS-1:DIR_SET_BITS], s2.line[DIR_SET_BITS +: PARTIAL_TAG_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    early_compare_q <= early_compare;
    early_valid_q <= early_valid;
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      recent_compare[w] = compare_fields(s4_records[w].state, s4_records[w].tag, s4_records[w].summary_valid,
                                         s4_records[w].summary_tag, line_tag, line_partial);
      macro_compare[w] = compare_fields(s3_bad[w] ? STATE_UNIQUE : s3_decoded[w].state, s3_decoded[w].tag,
                                        s3_bad[w] || s3_decoded[w].summary_valid, s3_decoded[w].summary_tag,
                                        line_tag, line_partial);
      chosen_compare[w] = forward_s4 ? recent_compare[w] : early_valid_q ? early_compare_q[w] : macro_compare[w];
    end
  end

  // S3: directory verdict
  logic [AGENTS-1:0] agent_bit;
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

  assign agent_bit = AGENTS'(1) << s3.source;
  assign is_read = s3.valid && (s3.op == CMD_RD_SHARED || s3.op == CMD_RD_UNIQUE);
  assign is_shared_read = s3.op == CMD_RD_SHARED;
  assign is_writeback = s3.valid && (s3.op == CMD_WR_BACK);
  assign is_evict = s3.valid && s3.lane && (s3.op == CMD_EVICT);

  for (genvar w = 0; w < 8; w++) begin : g_verdict
    assign record_hit[w] = chosen_compare[w][3];
    assign summary_hit[w] = chosen_compare[w][2];
    assign record_free[w] = chosen_compare[w][1];
    assign slot_free[w] = chosen_compare[w][0];
  end

  // A line has at most one record in a set
  assert property (@(posedge clk) disable iff (!rst_n) s3.valid |-> $onehot0(record_hit));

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
  assign swap = s3.replay && !any_record_hit && (refetched.state != STATE_INVALID) &&
                (refetched.tag == line_tag) && summary_hit[s3.replay_way];
  logic [DEP_BITS-1:0] join_match;

  // A replay whose slot held another record repairs that summary, then tries the next
  // way whose summary names the line, because stale summaries can name it twice.
  logic false_match;
  logic refetch_again;
  logic [7:0] other_summary;
  logic [2:0] next_refetch_way;
  logic repaired_valid;
  logic [PARTIAL_TAG_BITS-1:0] repaired_tag;

  // A lookup behind an older entry whose outcome is still to come must not act first
  logic defer;
  logic deferred_refetch;
  assign defer = s3.lane && is_read && (|(verdict_pending & s3_deps[ENTRIES-1:0]));
  assign deferred_refetch = s3.replay && s3.replay_deferred && !any_record_hit && (|summary_hit);

  // A replay of a line that a tracker covers waits for it and reads the spill line again
  logic replay_blocked;
  assign replay_blocked = s3.replay && !is_writeback &&
                          ((|s3_deps[DEP_BITS-1:ENTRIES]) || (displacing && covers(spill_set, spill_partial,
                                                               s3.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0])));

  assign false_match = s3.replay && !replay_blocked && !s3.replay_deferred && !any_record_hit && !swap &&
                       summary_hit[s3.replay_way];
  assign other_summary = deferred_refetch ? summary_hit : (summary_hit & s3.replay_remaining);
  assign refetch_again = (false_match && (|other_summary)) || deferred_refetch;
  assign repaired_valid = refetched.state != STATE_INVALID;
  assign repaired_tag = refetched.tag[PARTIAL_TAG_BITS-1:0];

  always_comb begin
    next_refetch_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (other_summary[w]) begin
        next_refetch_way = 3'(w);
      end
    end
  end

  assign lane_refetch = s3.lane && !any_record_hit && (|summary_hit) &&
                        (is_read || (is_writeback && !(|join_match)));

  record_t found;
  logic [2:0] found_way;
  logic found_valid;
  logic [2:0] victim_way;
  logic need_spill;
  record_t displaced;

  always_comb begin
    found_valid = any_record_hit || swap;
    found_way = any_record_hit ? record_hit_way : s3.replay_way;
    found = refetched;
    if (any_record_hit) begin
      found = '0;
      for (int w = 0; w < 8; w++) begin
        found = found | ({RECORD_DATA_BITS{record_hit[w]}} & current[w]);
      end
    end
    victim_way = any_free ? free_way : any_slot_free ? slot_free_way : rotate_way;
    need_spill = !any_free;
    displaced = current[s3.replay_way];
  end

  // Outcome of the request on the record
  logic write_record;
  logic [2:0] write_way;
  record_t new_record;
  logic [AGENTS-1:0] targets;
  logic accepted_writeback;
  logic joined;
  logic [AGENTS-1:0] others;

  // A tracker that is joined needs no update, the writeback installs the line itself
  assign others = found.presence & ~agent_bit;

  // Entries allocated in this cycle or the one before were not yet seen at S2
  logic previous_allocate_valid;
  logic [5:0] previous_allocate_entry;
  logic [LOCAL_LINE_BITS-1:0] previous_allocate_line;
  logic [15:0] previous_allocate_targets;
  logic [ENTRIES-1:0] late_joinable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocate_valid <= 1'b0;
    end else begin
      previous_allocate_valid <= allocate_valid;
    end
    previous_allocate_entry <= allocate_entry;
    previous_allocate_line <= allocate_line;
    previous_allocate_targets <= allocate_targets;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      late_joinable[e] = (allocate_valid && (allocate_entry == 6'(e)) && (allocate_line == s3.line) &&
                          allocate_targets[s3.source]) ||
                         (previous_allocate_valid && (previous_allocate_entry == 6'(e)) &&
                          (previous_allocate_line == s3.line) && previous_allocate_targets[s3.source]);
    end
  end

  assign join_match = s3_joinable | {{SPILL_TRACKERS{1'b0}}, late_joinable};

  always_comb begin
    write_record = 1'b0;
    write_way = found_way;
    new_record = found;
    targets = '0;
    accepted_writeback = 1'b0;
    joined = 1'b0;
    if (is_read && !lane_refetch) begin
      if (found_valid) begin
        write_record = 1'b1;
        if (!is_shared_read) begin
          targets = others;
          new_record = make_record(line_tag, agent_bit, STATE_UNIQUE, found.summary_valid, found.summary_tag);
        end else if ((found.state == STATE_UNIQUE) && (others != '0)) begin
          targets = others;
          new_record = make_record(line_tag, agent_bit, STATE_SHARED, found.summary_valid, found.summary_tag);
        end else begin
          write_record = swap || (found.state != STATE_SHARED) || !found.presence[s3.source];
          new_record = make_record(line_tag, found.presence | agent_bit, STATE_SHARED, found.summary_valid, found.summary_tag);
        end
      end else begin
        write_record = 1'b1;
        write_way = victim_way;
        new_record = make_record(line_tag, agent_bit, is_shared_read ? STATE_SHARED : STATE_UNIQUE,
                                 need_spill ? 1'b1 : current[victim_way].summary_valid,
                                 need_spill ? current[victim_way].tag[PARTIAL_TAG_BITS-1:0] : current[victim_way].summary_tag);
      end
    end else if (is_writeback && !lane_refetch) begin
      if (found_valid && (found.state == STATE_UNIQUE) && found.presence[s3.source]) begin
        accepted_writeback = 1'b1;
        write_record = 1'b1;
        new_record = make_record(found.tag, others, (others == '0) ? STATE_INVALID : STATE_UNIQUE,
                                 found.summary_valid, found.summary_tag);
      end else if (|join_match) begin
        accepted_writeback = 1'b1;
        joined = 1'b1;
        write_record = swap;
      end else begin
        write_record = swap;
      end
    end else if (is_evict) begin
      if (found_valid && found.presence[s3.source]) begin
        write_record = 1'b1;
        new_record = make_record(found.tag, others, (others == '0) ? STATE_INVALID : found.state,
                                 found.summary_valid, found.summary_tag);
      end
    end
    // The swapped-in record carries the summary of the record that leaves
    if (swap && (write_way == s3.replay_way)) begin
      new_record[RECORD_SUMMARY_VALID_BIT] = displaced.state != STATE_INVALID;
      new_record[RECORD_SUMMARY_TAG_LSB +: PARTIAL_TAG_BITS] = displaced.tag[PARTIAL_TAG_BITS-1:0];
    end
    if (refetch_again) begin
      write_record = !deferred_refetch;
      write_way = s3.replay_way;
      new_record = current[s3.replay_way];
      new_record.summary_valid = repaired_valid;
      new_record.summary_tag = repaired_tag;
      targets = '0;
      accepted_writeback = 1'b0;
      joined = 1'b0;
    end
    if (defer || replay_blocked) begin
      write_record = 1'b0;
      targets = '0;
      accepted_writeback = 1'b0;
      joined = 1'b0;
    end
  end

  // Resources
  logic spill_wanted;
  logic ordered;
  logic needs_entry;
  logic no_entry;
  logic no_tracker;
  logic retry;
  logic data_fixed;

  assign spill_wanted = is_read && !lane_refetch && !refetch_again && !defer && !replay_blocked && !found_valid && need_spill;
  logic displaced_here;
  assign displaced_here = displacing && covers(spill_set, spill_partial, s3.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0]);
  assign ordered = s3.cancel || (|s3_deps) || displaced_here;
  assign needs_entry = s3.lane && ((is_read && (ordered || lane_refetch || (targets != '0) || !s3_hit)) ||
                                   (is_writeback && (accepted_writeback || lane_refetch)));
  // The candidate may be the entry that the lookup one ahead allocates in this cycle
  assign no_entry = needs_entry && (is_writeback ? !s3.held :
                                    (!allocate_candidate_valid ||
                                     (allocate_valid && !allocate_replay && (allocate_entry == allocate_candidate))));
  assign no_tracker = spill_wanted && !tracker_available;
  assign retry = no_entry || no_tracker;
  assign data_fixed = s3.lane && is_read && !needs_entry && !retry;

  logic commit_write;
  assign commit_write = write_record && !retry && !lane_refetch;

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
      if (refetch_again || replay_blocked) begin
        next_allocate_targets = '0;
        next_allocate_write_spill = 1'b0;
      end else if (no_tracker) begin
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
        next_allocate_late = lane_refetch;
        next_allocate_kind = RSP_DONE;
        next_allocate_install = accepted_writeback && !lane_refetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
      join_entries <= '0;
      join_trackers <= '0;
      release_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      allocate_valid <= next_allocate_valid;
      // A writeback satisfies every entry and tracker waiting for it on its line
      join_entries <= (joined && !retry) ? join_match[ENTRIES-1:0] : '0;
      join_trackers <= (joined && !retry) ? join_match[DEP_BITS-1:ENTRIES] : '0;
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
    allocate_deps_q <= replay_blocked ? (s3_deps | ((displacing && covers(spill_set, spill_partial,
                                          s3.line[DIR_SET_BITS+PARTIAL_TAG_BITS-1:0])) ? displaced_onehot : '0)) :
                       joined ? '0 :
                       ((s3_deps & ~entry_freed) | (s4_same_as_s3 ? allocated_onehot : '0) |
                        ((displaced_here && !is_writeback) ? displaced_onehot : '0));
    allocate_refetch <= lane_refetch || refetch_again || replay_blocked;
    allocate_deferred <= defer;
    // A swap writes the displaced record back into the slot it came from, which is not
    // the first summary match after a false one
    allocate_refetch_way <= replay_blocked ? s3.replay_way : refetch_again ? next_refetch_way :
                            s3.replay ? s3.replay_way : summary_way;
    allocate_refetch_remaining <= replay_blocked ? s3.replay_remaining :
                                  refetch_again ? (other_summary & ~(8'd1 << next_refetch_way)) :
                                  defer ? '1 : (summary_hit & ~(8'd1 << summary_way));
    allocate_targets <= next_allocate_targets;
    allocate_late <= next_allocate_late;
    allocate_kind <= next_allocate_kind;
    allocate_install <= next_allocate_install;
    allocate_data <= next_allocate_data;
    allocate_write_spill <= next_allocate_write_spill;
    allocate_spill_record <= (displaced.state != STATE_INVALID) ? displaced : '0;
    join_writer <= s3.replay ? s3.replay_entry : s3.held_slot;
    release_slot <= s3.held_slot;
    spill_set <= s3.line[DIR_SET_BITS-1:0];
    spill_way <= victim_way;
    spill_record <= current[victim_way];
  end

  assign allocate_deps = allocate_deps_q & ~entry_freed;

  // Records changed by this lookup
  logic second_valid;
  record_t second_record;

  always_comb begin
    second_valid = 1'b0;
    second_record = current[s3.replay_way];
    if (swap && (write_way != s3.replay_way)) begin
      second_valid = 1'b1;
      second_record = make_record(refetched.tag, refetched.presence, refetched.state,
                                  displaced.state != STATE_INVALID, displaced.tag[PARTIAL_TAG_BITS-1:0]);
    end else if (false_match && !refetch_again && !((write_way == s3.replay_way) && need_spill)) begin
      second_valid = 1'b1;
      if (write_way == s3.replay_way) begin
        second_record = new_record;
      end
      second_record.summary_valid = repaired_valid;
      second_record.summary_tag = repaired_tag;
    end
  end

  logic [8*RECORD_BITS-1:0] s4_encoded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_write <= 1'b0;
      s5_write <= 1'b0;
      s6_write <= 1'b0;
      rotate_way <= '0;
    end else begin
      s4_write <= commit_write;
      s5_write <= s4_write;
      s6_write <= s5_write;
      if (spill_valid) begin
        rotate_way <= rotate_way + 1'b1;
      end
    end
    s4_set <= s3.line[DIR_SET_BITS-1:0];
    s4_replay <= s3.replay;
    s5_replay <= s4_replay;
    s4_line <= s3.line;
    s4_current <= current;
    s4_first_way <= write_way;
    s4_first_record <= new_record;
    s4_second_valid <= second_valid;
    s4_second_way <= s3.replay_way;
    s4_second_record <= second_record;
    s5_set <= s4_set;
    s5_records <= s4_records;
    s6_records <= s5_records;
    dir_write_data <= s4_encoded;
  end

  // S4: encode, S5: push the registered write
  for (genvar w = 0; w < 8; w++) begin : g_encode
    slc_dir_ecc_encode u_encode (
      .data(s4_records[w]),
      .record(s4_encoded[RECORD_BITS*w +: RECORD_BITS])
    );
  end

  assign dir_write_valid = s5_write;
  assign dir_write_replay = s5_replay;
  assign dir_write_set = s5_set;

  // Beat 1 of a fixed-slot hit or a fill-buffer response
  assign hit_second_valid = s3.valid && s3_hit && s3.lane && is_read;
  assign hit_second_way = s3_hit_way;
  assign hit_second_set = s3.line[CACHE_SET_BITS-1:0];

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
    beat0_from_fill = 1'b0;
    if (s3_victim) begin
      beat0_valid = 1'b1;
      beat0_kind = LANE_VICTIM;
      beat0_two = 1'b1;
      beat0_from_fill = 1'b1;
    end else if (s3_return) begin
      beat0_valid = s3_return_present;
      beat0_kind = {1'b0, s3_return_kind};
      beat0_port = s3_return_port;
      beat0_id = s3_return_id;
      beat0_two = s3_return_kind == RSP_DATA;
      beat0_from_fill = 1'b1;
    end else if (s3.lane) begin
      if (retry) begin
        beat0_valid = 1'b1;
        beat0_kind = LANE_RETRY;
      end else if (is_read) begin
        beat0_valid = data_fixed;
        beat0_kind = LANE_DATA;
        beat0_two = 1'b1;
      end else if (is_writeback) begin
        beat0_valid = !lane_refetch;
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
      rsp_data <= s4_second_from_fill ? fill_data : hit_data;
    end else begin
      rsp_kind <= beat0_kind;
      rsp_port <= beat0_port;
      rsp_id <= beat0_id;
      rsp_beat <= 1'b0;
      rsp_data <= !beat0_two ? '0 : beat0_from_fill ? fill_data : hit_data;
    end
    s4_kind <= beat0_kind;
    s4_port <= beat0_port;
    s4_id <= beat0_id;
    s4_second_from_fill <= beat0_from_fill;
    mem_write <= s3_victim;
    mem_line <= s3_victim ? s3_victim_line : mem_request_line;
    mem_slot <= s3_victim ? s3_victim_slot : mem_request_slot;
  end

  // A slot never starts while beat 1 of the slot before is on the lane
  assert property (@(posedge clk) disable iff (!rst_n) !(beat0_valid && s4_second_beat));

  // Lookup credits
  logic [4:0] credits_due;
  logic credit_now;
  logic credit_later;

  assign credit_later = dir_write_retired;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due <= '0;
      credit <= 1'b0;
      credit_now <= 1'b0;
    end else begin
      credit_now <= s3.valid && s3.lane && !commit_write;
      credits_due <= credits_due + 5'(credit_now) + 5'(credit_later) - 5'(credits_due != '0);
      credit <= credits_due != '0;
    end
  end

  // Event pulses
  logic lookup_ecc;
  logic [2:0] ecc_way;
  logic ecc_bad;
  logic [7:0] ecc_seen;

  assign ecc_seen = (s3_corrected | s3_bad) & {8{s3.valid && s3.dir_read && !forward_s4 && !forward_s5 && !forward_s6}};
  assign lookup_ecc = |ecc_seen;

  always_comb begin
    ecc_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (ecc_seen[w]) begin
        ecc_way = 3'(w);
      end
    end
    ecc_bad = current_bad[ecc_way];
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
