// Crossbar and lane scheduler

module slc_lane_scheduler
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [1:0][3:0]       head_valid,
  input  logic [1:0][3:0][63:0] head_cmd,
  input  logic [1:0][3:0][3:0]  head_class,
  input  logic [1:0][3:0]       head_data_ready,
  input  logic [1:0][3:0][1:0]  head_data_slot,
  output logic [1:0][3:0]       pop,

  input  logic [1:0][3:0]       fast_request,
  input  logic [1:0][3:0]       fast_open,
  output logic [1:0][3:0]       fast_grant,

  input  logic [3:0]            bank_credit,
  input  logic [3:0][1:0]       bank_return_request,
  input  logic [3:0]            bank_victim_request,

  output logic [3:0]            issue_valid,
  output logic [3:0]            issue_from_one,
  output logic [3:0]            data_issue_valid,
  output logic [3:0]            data_from_one,
  output logic [3:0]            reserved_valid,
  output logic [3:0][63:0]      reserved_cmd,

  output logic [1:0][3:0]       port_lane_select,
  output logic [1:0]            port_local_error,
  output logic [1:0][7:0]       port_error_id,

  output logic [3:0]            victim_lane_select,
  output logic                  victim_beat,

  output logic [1:0]            wd_read_valid,
  output logic [1:0][1:0]       wd_read_lane,
  output logic [1:0][1:0]       wd_read_slot,
  output logic [1:0]            wd_read_beat
);

  // A command at its issue point reaches the top's read register this many
  // cycles later: the issue register, three stations each way and the bank
  // pipeline.
  localparam int RESPONSE_OFFSET = 7 + BANK_LATENCY;
  localparam int LAST = RESPONSE_OFFSET + 1;
  localparam int WD_LAST = 8;

  localparam int CLASS_READ = 0;
  localparam int CLASS_RESPOND = 1;
  localparam int CLASS_DATA = 2;
  localparam int CLASS_ERROR = 3;

  typedef struct packed {
    logic [3:0] lane;
    logic       local_error;
    logic [7:0] error_id;
  } port_slot_t;

  typedef struct packed {
    logic [3:0] lane;
    logic       beat;
  } victim_slot_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [1:0] slot;
    logic       beat;
  } wd_slot_t;

  function automatic logic [1:0] index_of(logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      index = index | ({2{one_hot[i]}} & 2'(i));
    end
    return index;
  endfunction

  // Write beats are read in the cycle before their command leaves the lane
  // driver, which is two cycles in the chain and the issue register later
  function automatic int beat_of(int bank);
    return 2 * (3 - bank) + 2;
  endfunction

  function automatic logic port_busy(logic [3:0] lane, logic local_error);
    return (|lane) || local_error;
  endfunction

  port_slot_t   port_line [2][LAST + 1];
  port_slot_t   port_line_next [2][LAST + 1];
  victim_slot_t victim_line [LAST + 1];
  victim_slot_t victim_line_next [LAST + 1];
  wd_slot_t     wd_line [2][WD_LAST + 1];
  wd_slot_t     wd_line_next [2][WD_LAST + 1];
  logic [1:0][WD_LAST + 1:0] wd_busy;
  logic [1:0]   port_busy_offset;
  logic [1:0]   port_busy_after;
  logic [3:0]   bank_busy_offset;
  logic [3:0]   bank_busy_after;
  logic [3:0]   data_previous;
  logic [3:0]   command_busy;

  logic [3:0]   credit_count [4];
  logic [3:0]   credit_count_next [4];
  logic [3:0]   credit_ok;
  logic [3:0]   credit_zero;
  logic [3:0]   credit_one;
  logic [3:0]   issued_q;
  logic [3:0]   issued_last;
  logic [1:0]   port_offset_busy;
  logic [3:0]   bank_offset_busy;
  logic [1:0][3:0] return_taken_q;
  logic [3:0]   victim_taken_q;
  logic [5:0]   return_count [4][2];
  logic [1:0][3:0] return_pending;
  logic [4:0]   victim_count [4];
  logic [3:0]   victim_pending;
  logic [1:0]   port_wait [2];
  logic [1:0]   bank_wait [4];
  logic [1:0]   port_yield;
  logic [3:0]   bank_yield;

  logic [1:0]   port_pointer [2];
  logic [3:0]   bank_turn;
  logic [1:0]   return_pointer [2];
  logic [3:0]   return_turn;
  logic [1:0]   victim_pointer;

  logic [1:0][3:0]      eligible;
  logic [1:0][3:0]      first;
  logic [1:0][3:0][3:0] other;
  logic [1:0][3:0]      second;
  logic [1:0][3:0]      grant;
  logic [3:0]           collide;
  logic                 winner_one;

  logic [3:0]      grant_any;
  logic [3:0][3:0] granted_class;
  logic [3:0]      new_bank_after;
  logic [3:0]      new_bank_late;
  port_slot_t      new_port_offset [2];
  port_slot_t      new_port_after [2];
  port_slot_t      new_port_late [2];
  wd_slot_t        new_wd [2][WD_LAST + 2];

  logic [3:0]      maybe_bank_after;
  logic [3:0]      maybe_bank_late;
  logic [1:0]      maybe_port_after;
  logic [1:0]      maybe_port_late;
  logic [1:0][3:0] return_candidate;
  logic [1:0][3:0] return_first;
  logic [1:0][3:0] return_grant;
  logic [3:0]      return_both;
  logic [3:0]      return_bank;
  logic [3:0]      victim_candidate;
  logic [3:0]      victim_grant;
  logic [3:0]      reserved_next;

  logic [3:0]      bank_read_open;
  logic [1:0]      port_read_open;
  logic [1:0][3:0] fast_allowed;
  logic [1:0][3:0] fast_ready;
  logic [1:0][3:0] fast_yield;
  logic [3:0]      fast_any;
  logic [3:0]      issued;
  logic [1:0][3:0] fast_q;

  // Nothing is reserved beyond the last stored write-data position yet
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j <= WD_LAST; j++) begin
        wd_busy[p][j] = wd_line[p][j].valid;
      end
      wd_busy[p][WD_LAST + 1] = 1'b0;
    end
  end

  // Check every head against credits, slots and buses. Every term here comes
  // straight from a register, because bank 3's command leaves through this
  // logic without one.
  for (genvar p = 0; p < 2; p++) begin : g_eligible
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [3:0] kind;
      logic       normal_free;
      logic       data_free;
      logic       bank_ok;
      logic       port_ok;

      assign kind = head_class[p][b];
      assign normal_free = !command_busy[b]
                         && !(kind[CLASS_RESPOND] && bank_offset_busy[b])
                         && !(kind[CLASS_READ] && bank_busy_after[b]);
      assign data_free = !data_previous[b]
                       && head_data_ready[p][b]
                       && !wd_busy[p][beat_of(b)]
                       && !wd_busy[p][beat_of(b) + 1];
      assign bank_ok = credit_ok[b] && !bank_yield[b] && (kind[CLASS_DATA] ? data_free : normal_free);
      assign port_ok = !kind[CLASS_RESPOND]
                     || (!port_yield[p]
                         && (kind[CLASS_DATA]
                             || (!port_offset_busy[p] && !(kind[CLASS_READ] && port_busy_after[p]))));
      assign eligible[p][b] = head_valid[p][b] && !pop[p][b] && port_ok && (kind[CLASS_ERROR] || bank_ok);
    end
  end

  // Pick a bank for each port, with every second choice ready at once
  for (genvar p = 0; p < 2; p++) begin : g_pick
    slc_round_robin #(.WIDTH(4)) u_first (
      .request (eligible[p]),
      .pointer (port_pointer[p]),
      .grant   (first[p])
    );

    for (genvar x = 0; x < 4; x++) begin : g_other
      slc_round_robin #(.WIDTH(4)) u_other (
        .request (eligible[p] & ~(4'b1 << x)),
        .pointer (port_pointer[p]),
        .grant   (other[p][x])
      );
    end

    always_comb begin
      second[p] = '0;
      for (int x = 0; x < 4; x++) begin
        second[p] = second[p] | ({4{first[p][x]}} & other[p][x]);
      end
    end
  end

  // Give a bank that both ports picked to its turn holder
  assign collide = first[0] & first[1];
  assign winner_one = |(collide & bank_turn);
  assign grant[0] = ((|collide) && winner_one) ? second[0] : first[0];
  assign grant[1] = ((|collide) && !winner_one) ? second[1] : first[1];
  // Pop the granted heads one cycle late, from a register, so that no queue
  // or head register waits for the grant. A head that is being popped is
  // not eligible again, and the lanes read it once more while it waits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop <= '0;
    end else begin
      pop <= grant;
    end
  end

  // Let a read at the pins take a bank and port that no grant or slot can
  // take in this cycle: the port has no eligible head, the other port has
  // none for the bank, and no RETURN or VICTIM is a candidate for either.
  // This leaves the grant logic out of the decision, so the pins see two
  // gates before the lane's issue register.
  for (genvar b = 0; b < 4; b++) begin : g_bank_open
    assign bank_read_open[b] = credit_ok[b] && !bank_yield[b] && !command_busy[b]
                            && !bank_offset_busy[b] && !bank_busy_after[b];
  end

  for (genvar p = 0; p < 2; p++) begin : g_port_open
    assign port_read_open[p] = !port_yield[p] && !port_offset_busy[p] && !port_busy_after[p];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign fast_allowed[p][b] = bank_read_open[b] && port_read_open[p]
                               && !(|eligible[p]) && !eligible[1 - p][b]
                               && !return_candidate[0][b] && !return_candidate[1][b] && !victim_candidate[b]
                               && !(|return_candidate[p]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_fast
    assign fast_ready[0][b] = fast_open[0][b] && fast_allowed[0][b];
    assign fast_ready[1][b] = fast_open[1][b] && fast_allowed[1][b];
    assign fast_yield[0][b] = fast_ready[1][b] && bank_turn[b];
    assign fast_yield[1][b] = fast_ready[0][b] && !bank_turn[b];
    assign fast_grant[0][b] = fast_request[0][b] && fast_ready[0][b] && !(fast_request[1][b] && fast_yield[0][b]);
    assign fast_grant[1][b] = fast_request[1][b] && fast_ready[1][b] && !(fast_request[0][b] && fast_yield[1][b]);
    assign fast_any[b] = fast_grant[0][b] || fast_grant[1][b];
  end

  // Count a read taken at the pins from its registered grant. It reaches the
  // timelines, the bus flags and the credit count a cycle late, so that the
  // pins drive only the grant registers.
  always_ff @(posedge clk) begin
    fast_q <= fast_grant;
  end

  for (genvar b = 0; b < 4; b++) begin : g_fast_late
    assign bank_offset_busy[b] = bank_busy_offset[b] || fast_q[0][b] || fast_q[1][b];
    assign issued_last[b] = issued_q[b] || fast_q[0][b] || fast_q[1][b];
  end

  for (genvar p = 0; p < 2; p++) begin : g_fast_port
    assign port_offset_busy[p] = port_busy_offset[p] || (|fast_q[p]);
  end

  // Route the granted heads to the lanes
  for (genvar b = 0; b < 4; b++) begin : g_issue
    assign grant_any[b] = grant[0][b] || grant[1][b];
    assign granted_class[b] = grant[1][b] ? head_class[1][b] : head_class[0][b];
    assign issue_from_one[b] = grant[1][b] && !head_class[1][b][CLASS_DATA] && !head_class[1][b][CLASS_ERROR];
    assign issue_valid[b] = (grant[0][b] && !head_class[0][b][CLASS_DATA] && !head_class[0][b][CLASS_ERROR])
                         || issue_from_one[b];
    assign data_from_one[b] = grant[1][b];
    assign data_issue_valid[b] = grant_any[b] && granted_class[b][CLASS_DATA];
    assign new_bank_after[b] = grant_any[b] && granted_class[b][CLASS_READ];
    assign issued[b] = grant_any[b] && !granted_class[b][CLASS_ERROR];
    assign new_bank_late[b] = grant_any[b] && granted_class[b][CLASS_RESPOND] && granted_class[b][CLASS_DATA];
  end

  // Reserve the port read bus and the write-data reads of each grant
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      new_port_offset[p] = '0;
      new_port_after[p] = '0;
      new_port_late[p] = '0;
      for (int j = 0; j <= WD_LAST + 1; j++) begin
        new_wd[p][j] = '0;
      end
      for (int b = 0; b < 4; b++) begin
        if (grant[p][b]) begin
          if (head_class[p][b][CLASS_ERROR]) begin
            new_port_offset[p].local_error = 1'b1;
            new_port_offset[p].error_id = head_cmd[p][b][CMD_ID_LSB +: 8];
          end else if (head_class[p][b][CLASS_DATA]) begin
            new_port_late[p].lane[b] = head_class[p][b][CLASS_RESPOND];
            new_wd[p][beat_of(b)] = '{valid: 1'b1, lane: 2'(b), slot: head_data_slot[p][b], beat: 1'b0};
            new_wd[p][beat_of(b) + 1] = '{valid: 1'b1, lane: 2'(b), slot: head_data_slot[p][b], beat: 1'b1};
          end else begin
            new_port_offset[p].lane[b] = head_class[p][b][CLASS_RESPOND];
            new_port_after[p].lane[b] = head_class[p][b][CLASS_READ];
          end
        end
      end
    end
  end

  // Decide next cycle's RETURN and VICTIM slots. They avoid every bus that an
  // eligible head could take in this cycle, so they need not wait for the
  // grants.
  always_comb begin
    maybe_bank_after = '0;
    maybe_bank_late = '0;
    maybe_port_after = '0;
    maybe_port_late = '0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (eligible[p][b] && head_class[p][b][CLASS_READ]) begin
          maybe_bank_after[b] = 1'b1;
          maybe_port_after[p] = 1'b1;
        end
        if (eligible[p][b] && head_class[p][b][CLASS_DATA] && head_class[p][b][CLASS_RESPOND]) begin
          maybe_bank_late[b] = 1'b1;
          maybe_port_late[p] = 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_return
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign return_candidate[p][b] = return_pending[p][b]
                                    && !data_previous[b]
                                    && !bank_busy_after[b]
                                    && !maybe_bank_after[b]
                                    && !maybe_bank_late[b]
                                    && !port_busy_after[p]
                                    && !maybe_port_after[p]
                                    && !maybe_port_late[p];
    end

    slc_round_robin #(.WIDTH(4)) u_return (
      .request (return_candidate[p]),
      .pointer (return_pointer[p]),
      .grant   (return_first[p])
    );
  end

  assign return_both = return_first[0] & return_first[1];
  assign return_grant[0] = return_first[0] & ~(return_both & return_turn);
  assign return_grant[1] = return_first[1] & ~(return_both & ~return_turn);
  assign return_bank = return_grant[0] | return_grant[1];

  for (genvar b = 0; b < 4; b++) begin : g_victim
    assign victim_candidate[b] = victim_pending[b]
                               && !data_previous[b]
                               && !bank_busy_after[b]
                               && !maybe_bank_after[b]
                               && !maybe_bank_late[b]
                               && !(|victim_line[RESPONSE_OFFSET + 1].lane)
                               && !return_bank[b];
  end

  slc_round_robin #(.WIDTH(4)) u_victim (
    .request (victim_candidate),
    .pointer (victim_pointer),
    .grant   (victim_grant)
  );

  assign reserved_next = return_bank | victim_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved_valid <= '0;
    end else begin
      reserved_valid <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      reserved_cmd[b] <= '0;
      reserved_cmd[b][CMD_OP_LSB +: 4] <= victim_grant[b] ? CMD_VICTIM : CMD_RETURN;
      reserved_cmd[b][CMD_PORT_BIT] <= return_grant[1][b];
    end
  end

  // Shift the bus timelines by one cycle and add this cycle's reservations.
  // Last cycle's reads from the pins go in one position nearer.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < LAST; j++) begin
        port_line_next[p][j] = port_line[p][j + 1];
      end
      port_line_next[p][LAST] = new_port_late[p];
      port_line_next[p][RESPONSE_OFFSET - 1] = port_line_next[p][RESPONSE_OFFSET - 1] | new_port_offset[p];
      port_line_next[p][RESPONSE_OFFSET] = port_line_next[p][RESPONSE_OFFSET] | new_port_after[p];
      port_line_next[p][RESPONSE_OFFSET].lane = port_line_next[p][RESPONSE_OFFSET].lane | return_grant[p];
      port_line_next[p][RESPONSE_OFFSET - 2].lane = port_line_next[p][RESPONSE_OFFSET - 2].lane | fast_q[p];
      port_line_next[p][RESPONSE_OFFSET - 1].lane = port_line_next[p][RESPONSE_OFFSET - 1].lane | fast_q[p];
      port_line_next[p][LAST].lane = port_line_next[p][LAST].lane | return_grant[p];
      for (int j = 0; j < WD_LAST; j++) begin
        wd_line_next[p][j] = wd_line[p][j + 1] | new_wd[p][j + 1];
      end
      wd_line_next[p][WD_LAST] = new_wd[p][WD_LAST + 1];
    end
    for (int j = 0; j < LAST; j++) begin
      victim_line_next[j] = victim_line[j + 1];
    end
    victim_line_next[RESPONSE_OFFSET].lane = victim_line_next[RESPONSE_OFFSET].lane | victim_grant;
    victim_line_next[LAST] = '{lane: victim_grant, beat: |victim_grant};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j <= LAST; j++) begin
          port_line[p][j] <= '0;
        end
        for (int j = 0; j <= WD_LAST; j++) begin
          wd_line[p][j] <= '0;
        end
      end
      for (int j = 0; j <= LAST; j++) begin
        victim_line[j] <= '0;
      end
      port_busy_offset <= '0;
      port_busy_after <= '0;
      bank_busy_offset <= '0;
      bank_busy_after <= '0;
      data_previous <= '0;
      command_busy <= '0;
    end else begin
      port_line <= port_line_next;
      wd_line <= wd_line_next;
      victim_line <= victim_line_next;
      for (int p = 0; p < 2; p++) begin
        port_busy_offset[p] <= port_busy(port_line_next[p][RESPONSE_OFFSET].lane, port_line_next[p][RESPONSE_OFFSET].local_error);
        port_busy_after[p] <= port_busy(port_line_next[p][RESPONSE_OFFSET + 1].lane, port_line_next[p][RESPONSE_OFFSET + 1].local_error);
      end
      bank_busy_offset <= bank_busy_after | new_bank_after | reserved_next;
      bank_busy_after <= new_bank_late | reserved_next;
      data_previous <= data_issue_valid;
      command_busy <= data_previous | reserved_next;
    end
  end

  // Count lookup credits, late responses and victims. Each count takes this
  // cycle's grants one cycle late, so that no adder follows the grant logic,
  // and the count of one that a grant has just used is read as zero. A lookup
  // credit that arrives in this cycle can be granted at once, from its capture
  // register, because the loop needs every cycle for 12 credits to keep one
  // lookup a cycle going.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_q <= '0;
      return_taken_q <= '0;
      victim_taken_q <= '0;
    end else begin
      issued_q <= issued;
      return_taken_q <= return_grant;
      victim_taken_q <= victim_grant;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_count
    assign credit_count_next[b] = credit_count[b] + 4'(bank_credit[b]) - 4'(issued_last[b]);
    assign credit_ok[b] = (!credit_zero[b] && !(credit_one[b] && issued_last[b])) || bank_credit[b];
    assign victim_pending[b] = (victim_count[b] != 5'd0) && !(victim_taken_q[b] && (victim_count[b] == 5'd1));
    for (genvar p = 0; p < 2; p++) begin : g_port
      assign return_pending[p][b] = (return_count[b][p] != 6'd0)
                                 && !(return_taken_q[p][b] && (return_count[b][p] == 6'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= 4'(LOOKUP_CREDITS);
        return_count[b][0] <= '0;
        return_count[b][1] <= '0;
        victim_count[b] <= '0;
      end
      credit_zero <= '0;
      credit_one <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= credit_count_next[b];
        credit_zero[b] <= (credit_count_next[b] == 4'd0);
        credit_one[b] <= (credit_count_next[b] == 4'd1);
        for (int p = 0; p < 2; p++) begin
          return_count[b][p] <= return_count[b][p] + 6'(bank_return_request[b][p]) - 6'(return_taken_q[p][b]);
        end
        victim_count[b] <= victim_count[b] + 5'(bank_victim_request[b]) - 5'(victim_taken_q[b]);
      end
    end
  end

  // Hold requests back from a port or bank whose slots have waited three
  // cycles. A grant clears the wait one cycle late, from its register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < 2; p++) begin
        port_wait[p] <= '0;
      end
      for (int b = 0; b < 4; b++) begin
        bank_wait[b] <= '0;
      end
      port_yield <= '0;
      bank_yield <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if ((|return_taken_q[p]) || !(|return_pending[p])) begin
          port_wait[p] <= '0;
          port_yield[p] <= 1'b0;
        end else if (port_wait[p] != 2'd3) begin
          port_wait[p] <= port_wait[p] + 2'd1;
          port_yield[p] <= (port_wait[p] == 2'd2);
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (reserved_valid[b] || !(return_pending[0][b] || return_pending[1][b] || victim_pending[b])) begin
          bank_wait[b] <= '0;
          bank_yield[b] <= 1'b0;
        end else if (bank_wait[b] != 2'd3) begin
          bank_wait[b] <= bank_wait[b] + 2'd1;
          bank_yield[b] <= (bank_wait[b] == 2'd2);
        end
      end
    end
  end

  // Rotate the round-robin pointers a cycle after each grant, from the
  // registered grants, which keeps them off the grant logic's load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_pointer[0] <= '0;
      port_pointer[1] <= '0;
      return_pointer[0] <= '0;
      return_pointer[1] <= '0;
      bank_turn <= '0;
      return_turn <= '0;
      victim_pointer <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (|pop[p]) begin
          port_pointer[p] <= index_of(pop[p]) + 2'd1;
        end
        if (|return_taken_q[p]) begin
          return_pointer[p] <= index_of(return_taken_q[p]) + 2'd1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (pop[0][b] || fast_q[0][b]) begin
          bank_turn[b] <= 1'b1;
        end else if (pop[1][b] || fast_q[1][b]) begin
          bank_turn[b] <= 1'b0;
        end
        if (return_taken_q[0][b]) begin
          return_turn[b] <= 1'b1;
        end else if (return_taken_q[1][b]) begin
          return_turn[b] <= 1'b0;
        end
      end
      if (|victim_taken_q) begin
        victim_pointer <= index_of(victim_taken_q) + 2'd1;
      end
    end
  end

  // Present the slots that fall due this cycle
  for (genvar p = 0; p < 2; p++) begin : g_due
    assign port_lane_select[p] = port_line[p][0].lane;
    assign port_local_error[p] = port_line[p][0].local_error;
    assign port_error_id[p] = port_line[p][0].error_id;
    assign wd_read_valid[p] = wd_line[p][0].valid;
    assign wd_read_lane[p] = wd_line[p][0].lane;
    assign wd_read_slot[p] = wd_line[p][0].slot;
    assign wd_read_beat[p] = wd_line[p][0].beat;
  end

  assign victim_lane_select = victim_line[0].lane;
  assign victim_beat = victim_line[0].beat;

  // Check only after the first reset, since a random start state is no
  // state of the design
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // Reserved slots never overlap
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(|(issue_valid & command_busy)));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) $onehot0(port_line[0][0].lane) && $onehot0(port_line[1][0].lane));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) $onehot0(grant[0]) && $onehot0(grant[1]) && !(|(grant[0] & grant[1])));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(|(reserved_next & (new_bank_after | new_bank_late))));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(|(fast_any & (grant_any | command_busy | reserved_next))));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(|fast_grant[0] && |grant[0]) && !(|fast_grant[1] && |grant[1]));

endmodule
