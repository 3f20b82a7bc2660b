// Directed case runner

  // Step kinds and flags
  localparam int KIND_END = 0;
  localparam int KIND_REQUEST = 1;
  localparam int KIND_ISSUE = 2;
  localparam int KIND_QUIET = 3;
  localparam int KIND_MODIFY = 4;
  localparam int KIND_COUNTER = 5;
  localparam int KIND_DROP = 6;
  localparam int FLAG_SNOOPS = 1;
  localparam int FLAG_HOLD = 2;
  localparam int FLAG_TOTAL = 4;
  localparam int NO_VERSION = 8'hFF;
  localparam int CASE_STEPS = 256;

  // Case files, also listed for the model check
  string case_files [] = '{
    "tests/cases/read_share.hex",
    "tests/cases/write_back.hex",
    "tests/cases/evict_upgrade.hex",
    "tests/cases/reserved.hex",
    "tests/cases/same_line.hex",
    "tests/cases/crossing.hex",
    "tests/cases/spill_refetch.hex",
    "tests/cases/false_match.hex",
    "tests/cases/hit_burst.hex"
  };

  logic [127:0] case_memory [CASE_STEPS];
  string case_name = "";
  logic [15:0] case_union [logic [33:0]];
  int case_checks = 0;
  int held_step [int];

  function automatic void check_case_version(int ticket, logic [511:0] expected);
    int step = requests[ticket].case_step;
    logic [511:0] value;
    bit matched = 0;
    if (step < 0) return;
    if (requests[ticket].expect_version >= 0) begin
      value = pattern_line(requests[ticket].line, requests[ticket].expect_version);
      if (value == expected) matched = 1;
    end
    if (requests[ticket].expect_alternative >= 0) begin
      value = pattern_line(requests[ticket].line, requests[ticket].expect_alternative);
      if (value == expected) matched = 1;
    end
    case_checks++;
    if (!matched)
      fail($sformatf("%s step %0d: DATA of line %h is not version %0d or %0d", case_name, step, requests[ticket].line,
                     requests[ticket].expect_version, requests[ticket].expect_alternative));
  endfunction

  function automatic void record_case_result(int ticket);
    int step = requests[ticket].case_step;
    int expected;
    if (step < 0) return;
    expected = case_memory[step][111:108];
    case_checks++;
    if (requests[ticket].response != expected[1:0])
      fail($sformatf("%s step %0d: response %0d, the case expects %0d", case_name, step, requests[ticket].response, expected));
  endfunction

  function automatic int case_request(int step, bit held);
    logic [127:0] word = case_memory[step];
    logic [2:0] opcode = word[122:120];
    logic [3:0] agent = word[119:116];
    bit port = word[112];
    logic [33:0] line = word[33:0];
    int ticket;
    if (held) ticket = issue_held(opcode, agent, line, port);
    else ticket = issue(opcode, agent, line, port, word[71:64]);
    requests[ticket].case_step = step;
    requests[ticket].allowed = (1 << word[109:108]) | ALLOW_RETRY;
    if (opcode == OP_EVICT) requests[ticket].allowed = 1 << word[109:108];
    if (word[103:96] != NO_VERSION) requests[ticket].expect_version = word[103:96];
    if (word[95:88] != NO_VERSION) requests[ticket].expect_alternative = word[95:88];
    if (opcode == OP_WR_BACK && !agent_data.exists(agent_key(agent, line)))
      requests[ticket].data = pattern_line(line, word[103:96]);
    if (held) held_step[ticket] = step;
    return ticket;
  endfunction

  // Release a held request once the snoop of its line has been answered for its agent
  function automatic void release_answered();
    int keep [$];
    foreach (held_requests[index]) begin
      int ticket = held_requests[index];
      logic [33:0] line = requests[ticket].line;
      logic [3:0] agent = requests[ticket].agent;
      if (acked_union.exists(line) && acked_union[line][agent]) begin
        requests[ticket].not_before = cycle + case_memory[held_step[ticket]][71:64];
        port_queue[requests[ticket].port].push_back(ticket);
      end else begin
        keep.push_back(ticket);
      end
    end
    held_requests = keep;
  endfunction

  task automatic case_quiet(int limit = 20000);
    int waited = 0;
    while (!quiet()) begin
      release_answered();
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("case traffic has not drained after %0d cycles", limit));
        drop_stuck();
        return;
      end
    end
    clocks(4);
  endtask

  function automatic void check_case_snoops(int step);
    logic [127:0] word = case_memory[step];
    logic [33:0] line = word[33:0];
    logic [15:0] seen = '0;
    logic [15:0] total = '0;
    foreach (snoop_union[key]) begin
      if (!case_union.exists(key)) case_union[key] = '0;
      case_union[key] |= snoop_union[key];
    end
    if (snoop_union.exists(line)) seen = snoop_union[line];
    if (case_union.exists(line)) total = case_union[line];
    snoop_union.delete();
    if (word[107:104] & FLAG_SNOOPS) begin
      case_checks++;
      if (seen != word[87:72])
        fail($sformatf("%s step %0d: snoops of line %h since the last quiet step target %h, expected %h", case_name, step, line,
                       seen, word[87:72]));
    end
    if (word[107:104] & FLAG_TOTAL) begin
      case_checks++;
      if (total != word[87:72])
        fail($sformatf("%s step %0d: snoops of line %h in the case target %h, expected %h", case_name, step, line, total,
                       word[87:72]));
    end
  endfunction

  task automatic run_case(string file);
    int steps = 0;
    for (int step = 0; step < CASE_STEPS; step++) case_memory[step] = '0;
    $readmemh(file, case_memory);
    case_name = file;
    progress($sformatf("case %s", file));

    // Start from a cleared cluster and the initial DRAM image
    clk_reset(RESET_CLK_CYCLES);
    dram.delete();
    case_union.delete();
    held_step.delete();
    wait_ready();
    clear_counters();

    for (int step = 0; step < CASE_STEPS; step++) begin
      logic [127:0] word = case_memory[step];
      int kind = word[127:124];
      if (kind == KIND_END) break;
      steps++;
      case (kind)
        KIND_REQUEST: begin
          void'(case_request(step, 1'b0));
          case_quiet();
          check_case_snoops(step);
        end
        KIND_ISSUE: void'(case_request(step, (word[107:104] & FLAG_HOLD) != 0));
        KIND_QUIET: begin
          case_quiet();
          check_case_snoops(step);
        end
        KIND_MODIFY: void'(modify(word[119:116], word[33:0], word[103:96]));
        KIND_COUNTER: begin
          case_quiet();
          case_checks++;
          check_counter(word[119:116], word[115:112], word[63:36], $sformatf("%s step %0d", case_name, step));
        end
        KIND_DROP: begin
          logic [2:0] state = state_of(word[119:116], word[33:0]);
          if (state == ST_M || state == ST_WB) fail($sformatf("case step %0d drops a dirty line", step));
          set_state(word[119:116], word[33:0], ST_I);
        end
        default: fail($sformatf("case %s step %0d has unknown kind %0d", file, step, kind));
      endcase
    end
    case_quiet();
    if (steps == 0) fail($sformatf("case %s is missing or has no steps", file));
    progress($sformatf("case %s: %0d steps, DRAM reads per bank %0d %0d %0d %0d", file, steps, count_reads[0], count_reads[1],
                       count_reads[2], count_reads[3]));
  endtask
