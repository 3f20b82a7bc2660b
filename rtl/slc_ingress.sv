// Upstream port ingress

module slc_ingress
  import slc_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                banks_ready,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [127:0]        req_payload,
  input  logic                wd_valid,
  output logic                wd_ready,
  input  logic [255:0]        wd_data,

  output logic [3:0]          head_valid,
  output logic [3:0][63:0]    head_cmd,
  output logic [3:0][3:0]     head_class,
  output logic [3:0]          head_data_ready,
  output logic [3:0][1:0]     head_data_slot,
  input  logic [3:0]          pop,

  output logic [3:0]          fast_request,
  output logic [3:0]          fast_open,
  output logic [63:0]         stage_cmd,
  input  logic [3:0]          fast_grant,

  input  logic                read_valid,
  input  logic [1:0]          read_slot,
  input  logic                read_beat,
  output logic [255:0]        read_data,
  output logic [5:0]          read_data_slot
);

  localparam int QUEUE_DEPTH = 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(QUEUE_DEPTH);

  // Request class bits, also used by the scheduler
  localparam int CLASS_READ = 0;
  localparam int CLASS_RESPOND = 1;
  localparam int CLASS_DATA = 2;
  localparam int CLASS_ERROR = 3;

  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  bank;
    logic [1:0]  data_slot;
    logic        ack_pending;
    logic        ack_data;
    logic [5:0]  snoop_slot;
    logic [31:0] line;
    logic [7:0]  id;
    logic [3:0]  source;
    logic [2:0]  opcode;
  } request_t;

  request_t    arriving;
  request_t    stage;
  logic        stage_valid;
  logic        stage_present;
  logic [3:0]  fast_q;
  logic [3:0]  stage_bank_one_hot;
  logic [3:0]  queue_empty;
  logic        stage_moves;
  logic        stage_needs_slot;

  request_t    queue_entry [4][QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count [4];
  logic        queue_read [4];
  logic        queue_write [4];
  logic [COUNT_BITS-1:0] queue_count_next [4];
  logic [3:0]  head_is_stage;
  request_t    head_entry [4];

  logic        stage_valid_next;
  logic [3:0]  head_valid_q;
  logic [3:0]  head_kind_q [4];
  logic [1:0]  head_slot_q [4];

  logic [1:0]  slot_beats [4];
  logic [3:0]  slot_assigned;
  logic [1:0]  alloc_slot;
  logic [3:0]  slot_assigned_next;
  logic [1:0]  alloc_slot_next;
  logic [5:0]  slot_data_slot [4];

  logic [255:0] wd_stage;
  logic         wd_stage_valid;
  logic [2:0]   wd_stage_position;
  logic [2:0]   fill_position;
  logic [2:0]   fill_position_next;
  logic [1:0]   slot_beats_next [4];
  logic [7:0]   beat_write;
  logic [7:0]   beat_clk;
  logic [255:0] beat_store [8];

  logic         all_queues_open;
  logic [2:0]   fill_position_after;
  logic         open_without_beat;
  logic         open_after_beat;
  logic         arriving_read;
  logic [3:0]   bank_open;

  // Decode the request at the pins
  always_comb begin
    arriving = '0;
    arriving.opcode = req_payload[REQ_OP_LSB +: 3];
    arriving.source = req_payload[REQ_SRC_LSB +: 4];
    arriving.id = req_payload[REQ_ID_LSB +: 8];
    arriving.bank = req_payload[REQ_LINE_LSB +: 2];
    arriving.line = req_payload[REQ_LINE_LSB + 2 +: 32];
    arriving.snoop_slot = req_payload[REQ_SNOOP_ID_LSB +: 6];
    arriving.ack_data = req_payload[REQ_ACK_DATA_BIT];
    arriving.ack_pending = req_payload[REQ_ACK_WB_PENDING_BIT];
    case (req_payload[REQ_OP_LSB +: 3])
      OP_RD_SHARED,
      OP_RD_UNIQUE: begin
        arriving.kind[CLASS_READ] = 1'b1;
        arriving.kind[CLASS_RESPOND] = 1'b1;
      end
      OP_WR_BACK: begin
        arriving.kind[CLASS_RESPOND] = 1'b1;
        arriving.kind[CLASS_DATA] = 1'b1;
      end
      OP_EVICT: begin
        arriving.kind[CLASS_RESPOND] = 1'b1;
      end
      OP_SNP_ACK: begin
        arriving.kind[CLASS_DATA] = req_payload[REQ_ACK_DATA_BIT];
      end
      default: begin
        arriving.kind[CLASS_RESPOND] = 1'b1;
        arriving.kind[CLASS_ERROR] = 1'b1;
      end
    endcase
  end

  // Capture the request, with its bank decoded for the scheduler
  always_ff @(posedge clk) begin
    if (req_ready) begin
      stage <= arriving;
      stage_bank_one_hot <= 4'b1 << arriving.bank;
    end
  end

  // Capture the valid bit without the fast grant, which arrives late, and
  // drop a read that its lane took from the pins one cycle later, from the
  // registered grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fast_q <= fast_grant;
  end

  assign stage_present = stage_valid && !(|fast_q);

  // Follow the stage one cycle ahead for the registered heads
  always_comb begin
    if (req_ready) begin
      stage_valid_next = req_valid;
    end else begin
      stage_valid_next = stage_present && !stage_moves;
    end
  end

  // Offer a read at the pins straight to its lane when nothing older of this
  // port waits for its bank. The request is captured in the ingress register
  // as usual, and the lane takes the command from there in the next cycle, so
  // only the bank decode and the grant, one bit, lie behind the pins. The
  // request and the registered terms go out apart, so that they meet in the
  // grant's last gates. The reset holds every grant low, so the grant
  // registers need no reset of their own.
  assign arriving_read = (req_payload[REQ_OP_LSB + 1 +: 2] == 2'b00);

  for (genvar b = 0; b < 4; b++) begin : g_fast
    assign bank_open[b] = queue_empty[b] && !(stage_present && stage_bank_one_hot[b]);
    assign fast_open[b] = reset_n && req_ready && bank_open[b];
    assign fast_request[b] = req_valid && arriving_read && (req_payload[REQ_LINE_LSB +: 2] == 2'(b));
  end

  assign stage_cmd = {7'd0,
                      stage.ack_pending,
                      stage.ack_data,
                      stage.snoop_slot,
                      stage.line,
                      stage.id,
                      stage.source,
                      PORT,
                      1'b0,
                      stage.opcode};

  // Move the stage into its bank queue
  assign stage_needs_slot = stage.kind[CLASS_DATA];
  assign stage_moves = stage_present && (queue_count[stage.bank] != FULL) && !(stage_needs_slot && slot_assigned[alloc_slot]);

  // Check only after the first reset, since a random start state is no
  // state of the design
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // Bank queues, each a ring of three entries
  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [COUNT_BITS-1:0] count_step;
    logic [1:0]            read_pointer;
    logic [1:0]            write_pointer;
    logic [1:0]            read_after;
    logic                  queue_filled_next;
    logic [3:0]            first_kind_next;
    logic [1:0]            first_slot_next;
    logic                  take_arriving;
    logic                  arriving_head;
    logic                  staying_head;
    logic                  held_valid;
    logic [3:0]            held_kind;

    assign head_is_stage[b] = queue_empty[b] && stage_present && stage_bank_one_hot[b] && !stage.kind[CLASS_DATA];
    assign queue_write[b] = stage_moves && stage_bank_one_hot[b];
    assign queue_read[b] = pop[b] && !queue_empty[b];
    assign count_step = queue_count[b] + COUNT_BITS'(queue_write[b]);
    assign queue_count_next[b] = count_step - COUNT_BITS'(queue_read[b]);
    assign read_after = (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_write[b] && (write_pointer == 2'(i))) begin
          queue_entry[b][i] <= stage_with_slot(stage, alloc_slot);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[b] <= '0;
        queue_empty[b] <= 1'b1;
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        queue_count[b] <= queue_count_next[b];
        queue_empty[b] <= (queue_count_next[b] == '0);
        if (queue_read[b]) begin
          read_pointer <= read_after;
        end
        if (queue_write[b]) begin
          write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
        end
      end
    end

    // Register the head's kind and slot for the scheduler, which would
    // otherwise start its decision with the head multiplexer. The grant only
    // picks between the two entries that can be the next head.
    assign queue_filled_next = (queue_count_next[b] != '0);

    always_comb begin
      if (queue_read[b]) begin
        first_kind_next = entry_of(queue_entry[b], read_after).kind;
        first_slot_next = entry_of(queue_entry[b], read_after).data_slot;
      end else begin
        first_kind_next = entry_of(queue_entry[b], read_pointer).kind;
        first_slot_next = entry_of(queue_entry[b], read_pointer).data_slot;
      end
      if (queue_write[b] && (write_pointer == (queue_read[b] ? read_after : read_pointer))) begin
        first_kind_next = stage.kind;
        first_slot_next = alloc_slot;
      end
    end

    // Decide from registers alone whether the request at the pins becomes the
    // head, so that its decode meets the registered choice in one last gate
    assign take_arriving = req_ready && !queue_filled_next;
    assign arriving_head = req_valid && (arriving.bank == 2'(b)) && !arriving.kind[CLASS_DATA];
    assign staying_head = stage_present && !stage_moves && stage_bank_one_hot[b] && !stage.kind[CLASS_DATA];
    assign held_valid = queue_filled_next || (!req_ready && staying_head);
    assign held_kind = queue_filled_next ? first_kind_next : stage.kind;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid_q[b] <= 1'b0;
      end else begin
        head_valid_q[b] <= take_arriving ? arriving_head : held_valid;
      end
    end

    always_ff @(posedge clk) begin
      head_kind_q[b] <= take_arriving ? arriving.kind : held_kind;
      head_slot_q[b] <= queue_filled_next ? first_slot_next : 2'd0;
    end

    assign head_entry[b] = queue_empty[b] ? stage : entry_of(queue_entry[b], read_pointer);
    // A read taken from the pins left the bank's queue empty, so the stage was
    // the head that its grant removes
    assign head_valid[b] = head_valid_q[b] && !fast_q[b];
    assign head_class[b] = head_kind_q[b];
    assign head_data_slot[b] = head_slot_q[b];
    assign head_data_ready[b] = (slot_beats[head_slot_q[b]] == 2'd2);

    assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1)
      head_valid_q[b] |-> (head_kind_q[b] == head_entry[b].kind) && (!queue_empty[b] -> (head_slot_q[b] == head_entry[b].data_slot)));
    assign head_cmd[b] = {7'd0,
                          head_entry[b].ack_pending,
                          head_entry[b].ack_data,
                          head_entry[b].snoop_slot,
                          head_entry[b].line,
                          head_entry[b].id,
                          head_entry[b].source,
                          PORT,
                          1'b0,
                          head_entry[b].opcode};
  end

  // Read a ring entry. A pointer never holds 3.
  function automatic request_t entry_of(request_t entries [QUEUE_DEPTH], logic [1:0] index);
    case (index)
      2'd0: return entries[0];
      2'd1: return entries[1];
      default: return entries[2];
    endcase
  endfunction

  function automatic request_t stage_with_slot(request_t request, logic [1:0] slot);
    request_t result;
    result = request;
    result.data_slot = slot;
    return result;
  endfunction

  // Assign write-data slots in request order
  always_comb begin
    slot_assigned_next = slot_assigned;
    alloc_slot_next = alloc_slot;
    if (stage_moves && stage_needs_slot) begin
      slot_assigned_next[alloc_slot] = 1'b1;
      alloc_slot_next = alloc_slot + 1'b1;
    end
    if (read_valid && read_beat) begin
      slot_assigned_next[read_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_assigned <= '0;
      alloc_slot <= '0;
    end else begin
      slot_assigned <= slot_assigned_next;
      alloc_slot <= alloc_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_moves && stage_needs_slot) begin
      slot_data_slot[alloc_slot] <= (stage.opcode == OP_SNP_ACK) ? stage.snoop_slot : 6'd0;
    end
  end

  // Capture write-data beats at the pins
  always_ff @(posedge clk) begin
    if (wd_ready) begin
      wd_stage <= wd_data;
      wd_stage_position <= fill_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wd_stage_valid <= 1'b0;
      fill_position <= '0;
    end else begin
      wd_stage_valid <= wd_valid && wd_ready;
      fill_position <= fill_position_next;
    end
  end

  assign fill_position_next = fill_position + 3'(wd_valid && wd_ready);

  // Count beats in each slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_beats_next[s] = slot_beats[s];
    end
    if (wd_stage_valid) begin
      slot_beats_next[wd_stage_position[2:1]] = slot_beats[wd_stage_position[2:1]] + 2'd1;
    end
    if (read_valid && read_beat) begin
      slot_beats_next[read_slot] = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_beats[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        slot_beats[s] <= slot_beats_next[s];
      end
    end
  end

  // Store beats behind clock gates
  for (genvar k = 0; k < 8; k++) begin : g_beat
    assign beat_write[k] = wd_stage_valid && (wd_stage_position == 3'(k));

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_write[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[k])
    );

    logic [255:0] beat;

    always_ff @(posedge beat_clk[k]) begin
      beat <= wd_stage;
    end

    assign beat_store[k] = beat;
  end

  assign read_data = beat_store[{read_slot, read_beat}];
  assign read_data_slot = slot_data_slot[read_slot];

  // Look up both possible fill positions before the late beat valid picks one
  assign fill_position_after = fill_position + 3'd1;
  assign open_without_beat = fill_position[0] || (slot_beats_next[fill_position[2:1]] == 2'd0);
  assign open_after_beat = fill_position_after[0] || (slot_beats_next[fill_position_after[2:1]] == 2'd0);

  // Hold ready low unless every queue and the next slot can take one more
  always_comb begin
    all_queues_open = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (queue_count_next[b] == FULL) begin
        all_queues_open = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      wd_ready <= 1'b0;
    end else begin
      req_ready <= banks_ready && all_queues_open && !slot_assigned_next[alloc_slot_next];
      wd_ready <= banks_ready && ((wd_valid && wd_ready) ? open_after_beat : open_without_beat);
    end
  end

  // A grant is popped from its queue a cycle later, when the head is queued
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) |(pop & queue_empty) == 1'b0);

  // The registered head matches the queue
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1)
    (head_valid == ((~queue_empty) | head_is_stage)));

  // A slot is read only once both beats are in
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) read_valid |-> slot_beats[read_slot] == 2'd2);

endmodule
