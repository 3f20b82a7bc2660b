// Bank array sequencer

module slc_bank_sequencer
  import slc_pkg::*;
#(
  parameter int ENTRIES = TRANSACTION_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,

  // Operation requests
  input  logic [ENTRIES-1:0] entry_request,
  output logic [ENTRIES-1:0] entry_accept,
  input  logic [SPILL_TRACKERS-1:0] tracker_request,
  output logic [SPILL_TRACKERS-1:0] tracker_accept,

  // Parameters of the operation at the head
  output logic [5:0] query_entry,
  input  logic [1:0] query_kind,
  input  logic [LOCAL_LINE_BITS-1:0] query_line,
  input  logic query_dirty,
  input  logic [2:0] query_way,
  input  logic [RECORD_DATA_BITS-1:0] query_record,
  output logic [2:0] query_tracker,
  input  logic tracker_install,
  input  logic [DIR_SET_BITS-1:0] tracker_set,
  input  logic [2:0] tracker_way,
  input  logic [RECORD_DATA_BITS-1:0] tracker_record,
  input  logic [LOCAL_LINE_BITS-1:0] tracker_line,

  // Results
  output logic [ENTRIES-1:0] done_entries,
  output logic [SPILL_TRACKERS-1:0] done_trackers,
  output logic done_hit,
  output logic [RECORD_DATA_BITS-1:0] done_record,
  output logic done_record_bad,

  // Back-invalidations of spilled records
  output logic probe_valid,
  output logic [2:0] probe_tracker,
  output logic [LOCAL_LINE_BITS-1:0] probe_line,
  input  logic trackers_free,
  output logic tracker_reserve,
  output logic assign_valid,
  output logic [2:0] assign_tracker,
  output logic [LOCAL_LINE_BITS-1:0] assign_line,
  output logic [15:0] assign_targets,
  output logic assign_next_valid,
  output logic [2:0] assign_next_tracker,
  output logic [LOCAL_LINE_BITS-1:0] assign_next_line,
  output logic [15:0] assign_next_targets,
  output logic spill_evicting,
  output logic [DIR_SET_BITS-1:0] evict_set,
  output logic [2:0] evict_slot,
  input  logic slot_superseded,

  // Tag macros
  output logic tag_valid,
  output logic tag_write,
  output logic [CACHE_SET_BITS-1:0] tag_set,
  output logic [255:0] tag_data,
  input  logic tag_grant,
  input  logic [255:0] tag_read_data,

  // Data macros
  output logic data_valid,
  output logic [2:0] data_way,
  output logic [CACHE_SET_BITS:0] data_address,
  output logic data_write_low,
  output logic data_write_high,
  output logic [255:0] data_write_data,
  input  logic data_grant,
  input  logic [255:0] data_read_data,

  // Fill buffer
  output logic fill_write,
  output logic [5:0] fill_write_slot,
  output logic fill_write_beat,
  output logic [255:0] fill_write_data,
  input  logic fill_write_grant,
  output logic fill_read,
  output logic [5:0] fill_read_slot,
  output logic fill_read_beat,
  input  logic fill_read_grant,
  input  logic [255:0] fill_read_data,

  // Replacement touches of hits
  input  logic touch_valid,
  input  logic [CACHE_SET_BITS-1:0] touch_set,
  input  logic [2:0] touch_way,

  // Victim lines
  input  logic victim_pop,
  output logic [5:0] victim_slot,
  output logic [LOCAL_LINE_BITS-1:0] victim_line,
  input  logic credit_writeback,
  output logic victim_request,
  input  logic [LOCAL_LINE_BITS-1:0] miss_line,
  output logic miss_blocked,

  // Data array access refused for a while
  output logic array_starved,

  // Errors in spilled records
  output logic ecc_valid,
  output logic ecc_uncorrectable,
  output logic [10:0] ecc_record,
  input  logic ecc_taken
);

  // Check only once a reset has acted, because a random start state is no state of the design
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Victim slots fill the fill buffer between the table's slots and the trackers' slots,
  // one for each writeback credit while they fit. At 40 entries 15 slots remain.
  localparam int VICTIM_SLOTS = (SPILL_SLOT_BASE - ENTRIES < WRITEBACK_CREDITS) ? SPILL_SLOT_BASE - ENTRIES :
                                WRITEBACK_CREDITS;
  localparam int VICTIM_SLOT_BASE = SPILL_SLOT_BASE - VICTIM_SLOTS;
  localparam int QUEUE_DEPTH = ENTRIES + SPILL_TRACKERS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [2:0] {
    KIND_FETCH,
    KIND_INSTALL,
    KIND_READ_SPILL,
    KIND_WRITE_SPILL,
    KIND_SPILL
  } kind_t;

  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    TAG_READ,
    PREPARE,
    CHOOSE,
    DECIDE,
    COPY_READ,
    COPY_WRITE,
    EVICT_READ,
    EVICT_SCAN,
    EVICT_ASSIGN,
    INVALIDATE,
    SETTLE,
    FILL_READ,
    ARRAY_WRITE,
    ZERO,
    TAG_WRITE,
    WORD_READ,
    WORD_DECODE,
    WORD_ASSIGN,
    WORD_WRITE,
    FINISH
  } state_t;

  // Request queue, in arrival order
  logic [5:0] queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic [ENTRIES-1:0] entry_onehot;
  logic [5:0] entry_index;
  logic entry_found;
  logic [SPILL_TRACKERS-1:0] tracker_onehot;
  logic [2:0] tracker_index;
  logic tracker_found;
  logic push;
  logic [5:0] push_slot;
  logic pop;

  slc_find_first #(.WIDTH(ENTRIES)) u_entry_pick (
    .request(entry_request),
    .found(entry_found),
    .onehot(entry_onehot),
    .index(entry_index)
  );

  slc_find_first #(.WIDTH(SPILL_TRACKERS), .INDEX_BITS(3)) u_tracker_pick (
    .request(tracker_request),
    .found(tracker_found),
    .onehot(tracker_onehot),
    .index(tracker_index)
  );

  // At most one requester is taken in a cycle
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(entry_onehot) && $onehot0(tracker_onehot));
`endif
  assign tracker_accept = tracker_onehot;
  assign entry_accept = tracker_found ? '0 : entry_onehot;

  // Queue the requester taken in the cycle before, so the request logic meets a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= tracker_found || entry_found;
    end
    push_slot <= tracker_found ? 6'(SPILL_SLOT_BASE) + {3'b000, tracker_index} : entry_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      // Count up or down by a select, so the requests meet only a multiplexer
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
    if (push) begin
      queue[queue_tail] <= push_slot;
    end
  end

  // Replacement state and dirty bits
  logic [6:0] plru [128];
  logic [7:0] dirty [128];

  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = !way[2];
    if (way[2]) begin
      result[2] = !way[1];
    end else begin
      result[1] = !way[1];
    end
    result[3 + way[2:1]] = !way[0];
    return result;
  endfunction

  function automatic logic [2:0] plru_victim(input logic [6:0] bits);
    logic [2:0] way;
    way[2] = bits[0];
    way[1] = way[2] ? bits[2] : bits[1];
    way[0] = bits[3 + way[2:1]];
    return way;
  endfunction

  // Victim slot choice
  logic [VICTIM_SLOTS-1:0] victim_free;
  logic [VICTIM_SLOTS-1:0] victim_free_onehot;
  logic [3:0] victim_free_index;
  logic victim_free_found;

  // Operation registers
  state_t state;
  kind_t kind;
  logic [5:0] slot;
  logic [CACHE_TAG_BITS-1:0] line_tag;
  logic [DIR_SET_BITS-1:0] dir_set;
  logic [2:0] record_way;
  logic [RECORD_DATA_BITS-1:0] record;
  logic dirty_install;
  logic [255:0] tags;
  logic [255:0] hold;
  logic [511:0] spill_words;
  logic [2:0] way;
  logic beat;
  logic [2:0] scan;
  logic [1:0] settle_count;
  logic found_line;
  logic copy_to_victim;
  logic [3:0] victim_index;
  logic new_is_spill;
  logic old_valid;
  logic spill_used;

  logic [CACHE_SET_BITS-1:0] cache_set;
  logic slot_skipped;

  // Tag compare on the registered set
  logic [7:0] way_valid;
  logic [7:0] way_spill;
  logic [7:0] way_line;
  logic [7:0] way_spill_line;
  logic [2:0] line_way;
  logic [2:0] spill_way;
  logic [2:0] invalid_way;
  logic [2:0] replace_way;
  logic [2:0] plru_way;
  logic any_invalid;
  logic [6:0] set_plru;
  logic [7:0] set_dirty;

  // Compare in PREPARE, choose a way in CHOOSE, decide from registers in DECIDE
  logic [7:0] compare_valid;
  logic [7:0] compare_spill;
  logic [7:0] compare_line;
  logic [7:0] compare_spill_line;

  for (genvar w = 0; w < 8; w++) begin : g_way
    logic [31:0] entry;
    assign entry = tags[32*w +: 32];
    assign compare_valid[w] = entry[25] && !(^entry);
    assign compare_spill[w] = entry[26];
    assign compare_line[w] = compare_valid[w] && !compare_spill[w] && (entry[24:0] == line_tag);
    assign compare_spill_line[w] = compare_valid[w] && compare_spill[w] && (entry[24:0] == {24'd0, dir_set[DIR_SET_BITS-1]});
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      way_valid <= compare_valid;
      way_spill <= compare_spill;
      way_line <= compare_line;
      way_spill_line <= compare_spill_line;
      set_plru <= plru[cache_set];
      set_dirty <= dirty[cache_set];
    end
  end
  assign plru_way = plru_victim(set_plru);
  assign any_invalid = !(&way_valid);

  always_comb begin
    line_way = '0;
    spill_way = '0;
    invalid_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (way_line[w]) begin
        line_way = 3'(w);
      end
      if (way_spill_line[w]) begin
        spill_way = 3'(w);
      end
      if (!way_valid[w]) begin
        invalid_way = 3'(w);
      end
    end
    // Keep away from spill lines unless a spill line may be evicted
    replace_way = plru_way;
    if (way_spill[plru_way]) begin
      for (int k = 7; k >= 1; k--) begin
        if (!way_spill[plru_way ^ 3'(k)]) begin
          replace_way = plru_way ^ 3'(k);
        end
      end
    end
  end

  logic may_evict_spill;
  logic [2:0] choice_way;
  logic [2:0] chosen_way;
  logic chosen_valid;
  logic chosen_spill;
  logic chosen_dirty;
  assign may_evict_spill = (kind == KIND_INSTALL) && tracker_reserve && trackers_free && way_valid[plru_way] && way_spill[plru_way];
  assign choice_way = any_invalid ? invalid_way : may_evict_spill ? plru_way : replace_way;

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      chosen_way <= choice_way;
    end
  end

  assign chosen_valid = way_valid[chosen_way];
  assign chosen_spill = way_spill[chosen_way];
  assign chosen_dirty = set_dirty[chosen_way];

  // A dirty data line leaves through a victim slot
  logic needs_victim;
  logic victim_take;
  logic spill_kind_allocates;
  assign spill_kind_allocates = (kind != KIND_FETCH) && (kind != KIND_INSTALL) && !(|way_spill_line) &&
                                (kind != KIND_READ_SPILL) &&
                                !((kind == KIND_WRITE_SPILL) && (record[RECORD_STATE_LSB +: 2] == STATE_INVALID));
  assign needs_victim = ((kind == KIND_INSTALL) && !(|way_line)) || spill_kind_allocates;
  assign victim_take = (state == DECIDE) && needs_victim && chosen_valid && !chosen_spill && chosen_dirty &&
                       victim_free_found;

  // Victim slots

  slc_find_first #(.WIDTH(VICTIM_SLOTS), .INDEX_BITS(4)) u_victim_pick (
    .request(victim_free),
    .found(victim_free_found),
    .onehot(victim_free_onehot),
    .index(victim_free_index)
  );

  // Record decode for spilled records
  // Decode through two registers, so probes and assignments start from a register
  logic [RECORD_BITS-1:0] coded_record;
  logic [RECORD_DATA_BITS-1:0] decoded_record;
  logic decoded_corrected;
  logic decoded_bad;
  logic [RECORD_DATA_BITS-1:0] plain_record;
  logic record_corrected;
  logic record_bad;
  logic [1:0] decode_wait;
  logic [RECORD_BITS-1:0] encoded_record;
  logic [2:0] decode_slot;

  assign decode_slot = (state == EVICT_SCAN || state == EVICT_ASSIGN) ? scan : record_way;
  always_ff @(posedge clk) begin
    coded_record <= spill_words[64*decode_slot +: 64];
    plain_record <= decoded_record;
    record_corrected <= decoded_corrected;
    record_bad <= decoded_bad;
  end

  slc_dir_ecc_decode u_decode (
    .record(coded_record),
    .data(decoded_record),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_bad)
  );

  slc_dir_ecc_encode u_encode (
    .data(record),
    .record(encoded_record)
  );

  // Back-invalidation of a spilled record
  logic [LOCAL_LINE_BITS-1:0] record_line;
  logic [15:0] record_targets;
  logic record_holds;
  logic [DIR_SET_BITS-1:0] scan_set;

  assign scan_set = (state == EVICT_SCAN || state == EVICT_ASSIGN) ? {tags[32*way], cache_set} : dir_set;
  assign record_line = {plain_record[RECORD_TAG_LSB +: DIR_TAG_BITS], scan_set};
  assign record_targets = record_bad ? 16'hffff : plain_record[RECORD_PRESENCE_LSB +: AGENTS];
  assign record_holds = record_bad || (plain_record[RECORD_STATE_LSB +: 2] != STATE_INVALID);
  assign probe_line = record_line;
  // An eviction leaves alone a slot whose record a refetch has swapped into a way. That
  // record is live, and the entry writes the displaced record into a new spill line later.
  assign probe_valid = (decode_wait == '0) && (((state == EVICT_SCAN) && !slot_superseded) ||
                                               ((state == WORD_DECODE) && (kind == KIND_SPILL)));
  assign probe_tracker = (state == EVICT_SCAN) ? scan : slot[2:0];
  assign evict_slot = scan;

  logic ecc_event;
  assign ecc_event = (decode_wait == '0) && (((state == WORD_DECODE) && (kind != KIND_WRITE_SPILL)) || (state == EVICT_SCAN)) &&
                     (record_corrected || record_bad);

  // Tag entry for the line or spill line being written
  logic [31:0] new_entry;
  logic [24:0] new_tag;
  assign new_tag = new_is_spill ? {24'd0, dir_set[DIR_SET_BITS-1]} : line_tag;
  assign new_entry = {4'd0, ^{new_is_spill, 1'b1, new_tag}, new_is_spill, 1'b1, new_tag};

  // Grants are registered, so an access learns one cycle later whether it
  // happened. That keeps the own lane, which wins every port, off the state.
  logic issued;
  logic tag_granted;
  logic data_granted;
  logic fill_write_granted;
  logic fill_read_granted;
  logic proceed;

  always_ff @(posedge clk) begin
    tag_granted <= tag_valid && tag_grant;
    data_granted <= data_valid && data_grant;
    fill_write_granted <= fill_write && fill_write_grant;
    fill_read_granted <= fill_read && fill_read_grant;
  end

  always_comb begin
    case (state)
      TAG_READ, INVALIDATE, TAG_WRITE: proceed = issued && tag_granted;
      COPY_READ, EVICT_READ, ARRAY_WRITE, ZERO, WORD_READ, WORD_WRITE: proceed = issued && data_granted;
      COPY_WRITE: proceed = issued && fill_write_granted;
      FILL_READ: proceed = issued && fill_read_granted;
      default: proceed = 1'b0;
    endcase
  end

  // Port requests
  always_comb begin
    tag_valid = 1'b0;
    tag_write = 1'b0;
    tag_set = cache_set;
    tag_data = tags;
    data_valid = 1'b0;
    data_way = way;
    data_address = {cache_set, beat};
    data_write_low = 1'b0;
    data_write_high = 1'b0;
    data_write_data = hold;
    fill_write = 1'b0;
    fill_write_slot = copy_to_victim ? 6'(VICTIM_SLOT_BASE) + {2'b00, victim_index} : slot;
    fill_write_beat = beat;
    fill_write_data = hold;
    fill_read = 1'b0;
    fill_read_slot = slot;
    fill_read_beat = beat;
    case (state)
      TAG_READ: begin
        tag_valid = !proceed;
      end
      INVALIDATE: begin
        tag_valid = !proceed;
        tag_write = 1'b1;
        // Write slots through constant slices, because Yosys turns a part-select at a
        // variable base into a shift with a negative offset, which Verilator reads as zero.
        for (int w = 0; w < 8; w++) begin
          if (way == 3'(w)) begin
            tag_data[32*w +: 32] = 32'd0;
          end
        end
      end
      TAG_WRITE: begin
        tag_valid = !proceed;
        tag_write = 1'b1;
        for (int w = 0; w < 8; w++) begin
          if (way == 3'(w)) begin
            tag_data[32*w +: 32] = new_entry;
          end
        end
      end
      COPY_READ, EVICT_READ: begin
        data_valid = !proceed;
      end
      COPY_WRITE: begin
        fill_write = !proceed;
      end
      FILL_READ: begin
        fill_read = !proceed;
      end
      ARRAY_WRITE: begin
        data_valid = !proceed;
        data_write_low = 1'b1;
        data_write_high = 1'b1;
      end
      ZERO: begin
        data_valid = !proceed;
        data_write_low = 1'b1;
        data_write_high = 1'b1;
        data_write_data = '0;
      end
      WORD_READ: begin
        data_valid = !proceed;
        data_address = {cache_set, record_way[2]};
      end
      WORD_WRITE: begin
        data_valid = !proceed;
        data_address = {cache_set, record_way[2]};
        data_write_low = !record_way[1];
        data_write_high = record_way[1];
        data_write_data = hold;
        for (int w = 0; w < 4; w++) begin
          if (record_way[1:0] == 2'(w)) begin
            data_write_data[64*w +: 64] = encoded_record;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign pop = (state == IDLE) && (queue_count != '0);

  logic [5:0] queue_front;
  always_comb begin
    queue_front = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_head == QUEUE_BITS'(i)) begin
        queue_front = queue_front | queue[i];
      end
    end
  end
  assign query_entry = slot;
  assign query_tracker = slot[2:0];

  // Result of the operation
  // Completion leaves as one bit a requester from a register, because every entry
  // loads its results on it. The slot and results hold through the cycle after FINISH.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid <= 1'b0;
      done_entries <= '0;
      done_trackers <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        done_entries[e] <= (state == FINISH) && (slot == 6'(e));
      end
      for (int t = 0; t < SPILL_TRACKERS; t++) begin
        done_trackers[t] <= (state == FINISH) && (slot == 6'(SPILL_SLOT_BASE + t));
      end
      assign_valid <= assign_next_valid;
    end
    assign_line <= record_line;
    assign_targets <= record_targets;
    assign_tracker <= assign_next_tracker;
  end

  // The assignment of the next cycle, for lookups already past the address match
  assign assign_next_valid = (((state == EVICT_ASSIGN) && !slot_skipped) || (state == WORD_ASSIGN)) && record_holds;
  assign assign_next_tracker = (state == EVICT_ASSIGN) ? scan : slot[2:0];
  assign assign_next_line = record_line;
  assign assign_next_targets = record_targets;

  // Reads of one way in every read slot hold its macros in every cycle and would refuse
  // the sequencer for ever. After eight refused cycles the lookup keeps its credits back
  // until the operation is done, so the top runs dry and leaves the way free.
  logic [2:0] array_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_wait <= '0;
      array_starved <= 1'b0;
    end else begin
      if (data_valid && issued && !data_granted) begin
        array_wait <= array_wait + 3'(array_wait != 3'd7);
      end else begin
        array_wait <= '0;
      end
      if (state == FINISH) begin
        array_starved <= 1'b0;
      end else if (array_wait == 3'd7) begin
        array_starved <= 1'b1;
      end
    end
  end

  // Sequencer state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tracker_reserve <= 1'b0;
      spill_evicting <= 1'b0;
      ecc_valid <= 1'b0;
      issued <= 1'b0;
      decode_wait <= '0;
    end else begin
      if (ecc_taken) begin
        ecc_valid <= 1'b0;
      end
      // Count down before the states, which may load the count again
      if (decode_wait != '0) begin
        decode_wait <= decode_wait - 1'b1;
      end
      case (state)
        IDLE: begin
          if (pop) begin
            state <= LOAD;
            slot <= queue_front;
          end
        end

        LOAD: begin
          // Trackers sit at slots 56 to 63, entries below
          // Spill-line operations use the cache set of the directory set, which for
          // an entry is the low bits of its line as well
          if (slot >= 6'(SPILL_SLOT_BASE)) begin
            kind <= tracker_install ? KIND_INSTALL : KIND_SPILL;
            cache_set <= tracker_install ? tracker_line[CACHE_SET_BITS-1:0] : tracker_set[CACHE_SET_BITS-1:0];
            line_tag <= tracker_line[LOCAL_LINE_BITS-1:CACHE_SET_BITS];
            dir_set <= tracker_set;
            record_way <= tracker_way;
            record <= tracker_record;
            dirty_install <= 1'b1;
          end else begin
            kind <= kind_t'({1'b0, query_kind});
            cache_set <= query_line[CACHE_SET_BITS-1:0];
            line_tag <= query_line[LOCAL_LINE_BITS-1:CACHE_SET_BITS];
            dir_set <= query_line[DIR_SET_BITS-1:0];
            record_way <= query_way;
            record <= query_record;
            dirty_install <= query_dirty;
          end
          done_hit <= 1'b0;
          done_record <= '0;
          done_record_bad <= 1'b0;
          state <= TAG_READ;
        end

        TAG_READ: begin
          if (proceed) begin
            tags <= tag_read_data;
            state <= PREPARE;
          end
        end

        // Reserve the trackers early, in case the install evicts a spill line
        PREPARE: begin
          tracker_reserve <= (kind == KIND_INSTALL) && trackers_free;
          state <= CHOOSE;
        end

        CHOOSE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          tracker_reserve <= 1'b0;
          found_line <= |way_line;
          beat <= 1'b0;
          copy_to_victim <= 1'b0;
          new_is_spill <= 1'b0;
          spill_used <= 1'b0;
          case (kind)
            KIND_FETCH: begin
              if (|way_line) begin
                way <= line_way;
                done_hit <= 1'b1;
                state <= COPY_READ;
              end else begin
                state <= FINISH;
              end
            end
            KIND_INSTALL: begin
              if (|way_line) begin
                way <= line_way;
                state <= FILL_READ;
              end else begin
                way <= chosen_way;
                if (!chosen_valid) begin
                  state <= FILL_READ;
                end else if (chosen_spill) begin
                  tracker_reserve <= 1'b1;
                  spill_evicting <= 1'b1;
                  evict_set <= {tags[32*chosen_way], cache_set};
                  state <= EVICT_READ;
                end else if (chosen_dirty) begin
                  // Wait here for a victim slot
                  if (victim_free_found) begin
                    copy_to_victim <= 1'b1;
                    victim_index <= victim_free_index;
                    state <= COPY_READ;
                  end else begin
                    state <= DECIDE;
                  end
                end else begin
                  state <= INVALIDATE;
                end
              end
            end
            default: begin
              if (|way_spill_line) begin
                way <= spill_way;
                spill_used <= 1'b1;
                state <= (kind == KIND_WRITE_SPILL) || (kind == KIND_SPILL) || (kind == KIND_READ_SPILL) ? WORD_READ : FINISH;
              end else if ((kind == KIND_READ_SPILL) || ((kind == KIND_WRITE_SPILL) &&
                           (record[RECORD_STATE_LSB +: 2] == STATE_INVALID))) begin
                state <= FINISH;
              end else begin
                // Make a spill line, never in place of another spill line
                way <= chosen_way;
                new_is_spill <= 1'b1;
                spill_used <= 1'b1;
                if (!chosen_valid) begin
                  state <= ZERO;
                end else if (chosen_dirty) begin
                  if (victim_free_found) begin
                    copy_to_victim <= 1'b1;
                    victim_index <= victim_free_index;
                    state <= COPY_READ;
                  end else begin
                    state <= DECIDE;
                  end
                end else begin
                  state <= INVALIDATE;
                end
              end
            end
          endcase
        end

        // Line copies from the data array into the fill buffer
        COPY_READ: begin
          if (proceed) begin
            hold <= data_read_data;
            state <= COPY_WRITE;
          end
        end

        COPY_WRITE: begin
          if (proceed) begin
            beat <= 1'b1;
            if (!beat) begin
              state <= COPY_READ;
            end else if (copy_to_victim) begin
              beat <= 1'b0;
              state <= INVALIDATE;
            end else begin
              state <= FINISH;
            end
          end
        end

        // Evicted spill line, every record back-invalidated
        EVICT_READ: begin
          if (proceed) begin
            for (int b = 0; b < 2; b++) begin
              if (beat == 1'(b)) begin
                spill_words[256*b +: 256] <= data_read_data;
              end
            end
            beat <= 1'b1;
            scan <= '0;
            decode_wait <= 2'd2;
            state <= beat ? EVICT_SCAN : EVICT_READ;
          end
        end

        EVICT_SCAN: begin
          slot_skipped <= slot_superseded;
          if ((decode_wait == '0) && !(ecc_event && ecc_valid)) begin
            state <= EVICT_ASSIGN;
          end
        end

        EVICT_ASSIGN: begin
          scan <= scan + 1'b1;
          if (scan == 3'd7) begin
            beat <= 1'b0;
            tracker_reserve <= 1'b0;
            state <= INVALIDATE;
          end else begin
            decode_wait <= 2'd2;
            state <= EVICT_SCAN;
          end
        end

        // Old line leaves the tags before its data is overwritten
        INVALIDATE: begin
          if (proceed) begin
            for (int w = 0; w < 8; w++) begin
              if (way == 3'(w)) begin
                tags[32*w +: 32] <= 32'd0;
              end
            end
            settle_count <= '0;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd1) begin
            spill_evicting <= 1'b0;
            state <= new_is_spill ? ZERO : FILL_READ;
          end
        end

        // Line from the fill buffer into the data array
        FILL_READ: begin
          if (proceed) begin
            hold <= fill_read_data;
            state <= ARRAY_WRITE;
          end
        end

        ARRAY_WRITE: begin
          if (proceed) begin
            beat <= 1'b1;
            if (!beat) begin
              state <= FILL_READ;
            end else begin
              state <= found_line ? FINISH : TAG_WRITE;
            end
          end
        end

        ZERO: begin
          if (proceed) begin
            beat <= 1'b1;
            if (beat) begin
              state <= TAG_WRITE;
            end
          end
        end

        TAG_WRITE: begin
          if (proceed) begin
            for (int w = 0; w < 8; w++) begin
              if (way == 3'(w)) begin
                tags[32*w +: 32] <= new_entry;
              end
            end
            if (new_is_spill) begin
              hold <= '0;
              state <= WORD_WRITE;
            end else begin
              state <= FINISH;
            end
          end
        end

        // One record slot of a spill line
        WORD_READ: begin
          if (proceed) begin
            hold <= data_read_data;
            for (int b = 0; b < 2; b++) begin
              if (record_way[2] == 1'(b)) begin
                spill_words[256*b +: 256] <= data_read_data;
              end
            end
            decode_wait <= 2'd2;
            state <= WORD_DECODE;
          end
        end

        WORD_DECODE: begin
          if ((decode_wait == '0) && !(ecc_event && ecc_valid)) begin
            if (kind == KIND_READ_SPILL) begin
              done_record <= plain_record;
              done_record_bad <= record_bad;
              state <= FINISH;
            end else if (kind == KIND_SPILL) begin
              old_valid <= record_holds;
              state <= WORD_ASSIGN;
            end else begin
              state <= WORD_WRITE;
            end
          end
        end

        WORD_ASSIGN: begin
          done_hit <= old_valid;
          state <= WORD_WRITE;
        end

        WORD_WRITE: begin
          if (proceed) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A request is out in every access cycle that does not proceed
      issued <= !proceed && (tag_valid || data_valid || fill_write || fill_read);

      if (ecc_event && !ecc_valid) begin
        ecc_valid <= 1'b1;
        ecc_uncorrectable <= record_bad;
        ecc_record <= {scan_set, decode_slot};
      end
    end
  end


  // Replacement and dirty updates
  // Spill lines are touched on every use, or lookups would age them out first.
  logic install_touch;
  logic spill_touch;
  assign install_touch = (state == FINISH) && (kind == KIND_INSTALL);
  assign spill_touch = (state == FINISH) && spill_used && (kind != KIND_FETCH) && (kind != KIND_INSTALL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 128; s++) begin
        plru[s] <= '0;
        dirty[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (touch_valid && (touch_set == 7'(s))) begin
          plru[s] <= plru_touch(plru[s], touch_way);
        end else if ((install_touch || spill_touch) && (cache_set == 7'(s))) begin
          plru[s] <= plru_touch(plru[s], way);
        end
        if (install_touch && (cache_set == 7'(s))) begin
          dirty[s][way] <= dirty[s][way] || dirty_install;
        end
        if ((state == INVALIDATE) && proceed && (cache_set == 7'(s))) begin
          dirty[s][way] <= 1'b0;
        end
      end
    end
  end

  // Victim queue towards the writeback buffer
  logic [3:0] victim_queue [VICTIM_SLOTS];
  logic [LOCAL_LINE_BITS-1:0] victim_queue_line [VICTIM_SLOTS];
  logic [3:0] victim_head;
  logic [3:0] victim_tail;
  logic [4:0] victim_count;
  logic [4:0] victim_unrequested;
  logic [4:0] writeback_credits;
  logic victim_push;
  logic victim_ask;
  logic [VICTIM_SLOTS-1:0] release_now;
  logic [VICTIM_SLOTS-1:0] release_next;
  logic [VICTIM_SLOTS-1:0] victim_queued;
  logic [VICTIM_SLOTS-1:0] victim_match;

  assign victim_push = (state == COPY_WRITE) && proceed && beat && copy_to_victim;
  assign victim_ask = (victim_unrequested != '0) && (writeback_credits != '0);
  assign victim_slot = 6'(VICTIM_SLOT_BASE) + {2'b00, victim_queue[victim_head]};
  assign victim_line = victim_queue_line[victim_head];

  always_comb begin
    release_now = '0;
    if (victim_pop && (victim_count != '0)) begin
      release_now[victim_queue[victim_head]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_head <= '0;
      victim_tail <= '0;
      victim_count <= '0;
      victim_unrequested <= '0;
      writeback_credits <= 5'(WRITEBACK_CREDITS);
      victim_request <= 1'b0;
      victim_free <= '1;
      release_next <= '0;
      victim_queued <= '0;
    end else begin
      victim_request <= victim_ask;
      victim_unrequested <= victim_unrequested + 5'(victim_push) - 5'(victim_ask);
      writeback_credits <= writeback_credits - 5'(victim_ask) + 5'(credit_writeback);
      if (victim_push) begin
        victim_tail <= (victim_tail == 4'(VICTIM_SLOTS - 1)) ? '0 : victim_tail + 1'b1;
      end
      if (victim_pop && (victim_count != '0)) begin
        victim_head <= (victim_head == 4'(VICTIM_SLOTS - 1)) ? '0 : victim_head + 1'b1;
      end
      victim_count <= victim_count + 5'(victim_push) - 5'(victim_pop && (victim_count != '0));
      victim_queued <= (victim_queued &
                        ~((victim_pop && (victim_count != '0)) ? (VICTIM_SLOTS'(1) << victim_head) : '0)) |
                       (victim_push ? (VICTIM_SLOTS'(1) << victim_tail) : '0);

      // Free a slot two cycles after its grant, once both beats are read
      release_next <= release_now;
      victim_free <= (victim_free | release_next) & ~(victim_take ? victim_free_onehot : '0);
    end
    if (victim_push) begin
      victim_queue[victim_tail] <= victim_index;
      victim_queue_line[victim_tail] <= {tags[32*way +: 25], cache_set};
    end
  end

  // A miss read of a line whose victim still waits here would read DRAM before the
  // victim is written, so it waits until the victim has left for the top
  always_comb begin
    for (int i = 0; i < VICTIM_SLOTS; i++) begin
      victim_match[i] = victim_queued[i] && (victim_queue_line[i] == miss_line);
    end
  end

  assign miss_blocked = |victim_match;

endmodule
