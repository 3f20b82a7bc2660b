// Spill-engine races

  int race_tag = 24'h00A000;

  // New line of a directory set
  function automatic logic [33:0] race_line(int bank, int set);
    race_tag++;
    return make_line(bank, set, race_tag);
  endfunction

  // Same directory set and partial tag, other upper tag bits
  function automatic logic [33:0] alias_of(logic [33:0] line, int index);
    logic [33:0] result = line;
    result[33:24] = 10'h200 + 10'(index);
    return result;
  endfunction

  // Spill slot that the next displacing victim takes
  // The victim way rotates with every spill, so it is the bank's spill count modulo 8. The
  // runs below never clear the counters.
  task automatic next_rotating_slot(int bank, output int slot);
    logic [31:0] spills;
    wait_quiet();
    read_counter(bank, CNT_SPILL, spills);
    slot = spills % 8;
  endtask

  // Sixteen records in one directory set, the first eight spilled into slots 0 to 7
  task automatic fill_directory_set(int bank, int set, logic [2:0] first_op, logic [3:0] first_agent,
                                    output logic [33:0] lines [$]);
    lines.delete();
    for (int index = 0; index < 16; index++) begin
      logic [33:0] line = race_line(bank, set);
      lines.push_back(line);
      if (index < 8) access(first_op, first_agent, line, index % 2);
      else access(OP_RD_SHARED, 4'(index - 8), line, index % 2);
    end
    wait_quiet();
  endtask

  function automatic int snooped_lines(logic [33:0] lines [$]);
    int count = 0;
    foreach (lines[index]) count += union_of(lines[index]) != '0;
    return count;
  endfunction

  // Fills of the cache set of a full directory set
  // The set starts empty, so the seventh fill meets the spill line as its replacement choice.
  localparam int FILLS_BEFORE_EVICTION = 6;

  task automatic fill_cache_set(int bank, int set, int count);
    for (int index = 0; index < count; index++) begin
      logic [33:0] filler = race_line(bank, set ^ 128);
      access(OP_RD_SHARED, 14, filler, index % 2);
      access(OP_EVICT, 14, filler, index % 2);
    end
    wait_quiet();
  endtask

  // Spill line evicted while a read needs a tracker
  // The SNP_ACKs are held, so trackers 0 to 6 stay busy while the sequencer hands the eight
  // spilled records out, and reads that need a directory victim follow every third cycle.
  // One of three attempts puts a read at S3 in the cycle in which the last record is on its
  // way to tracker 7. Reads two cycles apart would not do, since the sequencer then keeps
  // in step with them.
  task automatic assign_race_attempt(int bank, int set, int racing_set, int offset, bit check_holders);
    logic [33:0] lines [$];
    logic [15:0] holders [$];
    logic [33:0] filler;
    int stream [$];
    int retried = 0;
    fill_directory_set(bank, set, OP_RD_SHARED, 0, lines);
    snoop_union.delete();
    fill_cache_set(bank, set, FILLS_BEFORE_EVICTION);
    if (snooped_lines(lines) != 0) fail($sformatf("set %0d: the spill line left before the last fill", set));

    // Evicting fill, then the reads
    hold_acks = 1;
    filler = race_line(bank, set ^ 128);
    void'(issue(OP_RD_SHARED, 14, filler, 0, 0));
    while (!fill_cycle.exists(filler)) @(posedge clk);
    for (int index = 0; index < 24; index++) begin
      int ticket = issue(OP_RD_SHARED, 15, race_line(bank, racing_set), 1, offset + 3 * index);
      requests[ticket].abandon_on_retry = 1'b1;
      stream.push_back(ticket);
    end
    clocks(offset + 3 * 24 + 60);
    hold_acks = 0;
    release_acks(0);
    wait_quiet();
    foreach (stream[index]) retried += response_kind_log[stream[index]] == RSP_RETRY;
    progress($sformatf("set %0d, reads from %0d cycles after the fill: %0d of %0d retried, %0d lines back-invalidated", set,
                       offset, retried, stream.size(), snooped_lines(lines)));
    if (snooped_lines(lines) == 0) fail($sformatf("set %0d: the fill did not evict the spill line", set));
    if (!check_holders) return;

    // Check that the holders of every record from the spill line are still listed
    lines = lines[0:7];
    snoop_union.delete();
    foreach (lines[index]) holders.push_back(holders_of(lines[index]));
    take_and_check(lines, holders, 13, "evicted spill line");
  endtask

  task automatic assign_race();
    int bank = 0;
    int racing_set = 30;
    progress("spill line evicted while a read needs a tracker");
    for (int index = 0; index < 8; index++) access(OP_RD_SHARED, 4'(index + 8), race_line(bank, racing_set), index % 2);
    for (int phase = 0; phase < 3; phase++) assign_race_attempt(bank, 40 + 2 * phase, racing_set, 2 + phase, phase == 2);
  endtask

  // WR_BACK two cycles behind the spill that displaces its record
  // Lane commands never put a WR_BACK at S3 two cycles behind a read. The displacing read
  // therefore shares the record's partial tag, refetches and takes its victim at the replay.
  // The first attempt meets the race, and the other two are a cycle to either side.
  localparam int DISPLACING_WRITEBACK_DELAY = 19;

  task automatic displaced_writeback();
    int bank = 0;
    int slot;
    int delay;
    int ticket;
    logic [33:0] lines [$];
    logic [33:0] line;
    progress("WR_BACK behind the spill that displaces its record");
    for (int attempt = 0; attempt < 3; attempt++) begin
      delay = DISPLACING_WRITEBACK_DELAY + (attempt == 2 ? 1 : -attempt);

      // Agent 9 holds eight spilled lines and writes the one that the next victim displaces
      fill_directory_set(bank, 60 + 2 * attempt, OP_RD_UNIQUE, 9, lines);
      next_rotating_slot(bank, slot);
      line = lines[slot];
      void'(modify_new(9, line));
      snoop_union.delete();
      void'(issue(OP_RD_SHARED, 4, alias_of(line, 5), 0, 8));
      ticket = issue(OP_WR_BACK, 9, line, 1, 8 + delay);
      wait_quiet(4000);
      progress($sformatf("WR_BACK %0d cycles after the read: response %0d, line %h back-invalidated at %h", delay,
                         response_kind_log[ticket], line, union_of(line)));
      if (!union_of(line)[9]) fail($sformatf("line %h was not back-invalidated, so its record stayed", line));

      // Read back agent 9's data
      ticket = issue(OP_RD_SHARED, 4, line, 0, 0);
      wait_ticket(ticket, 4000);
      if (fail_count > 0) begin
        drop_stuck();
        return;
      end
    end
  endtask

  // WR_BACK of a line that shares only a partial tag with a displaced record
  // The eight spilled records all carry one partial tag, so whichever of them the read
  // displaces, its tracker covers the line of agent 9's WR_BACK until the slot is read.
  task automatic alias_writeback();
    int bank = 0;
    int set = 80;
    int ticket;
    logic [33:0] base;
    logic [33:0] stranger;
    progress("WR_BACK of a line that a tracker knows only by partial tag");
    base = race_line(bank, set);
    for (int index = 0; index < 16; index++) begin
      logic [33:0] line = (index < 8) ? alias_of(base, index) : race_line(bank, set);
      access(OP_RD_SHARED, 4'(2 + index % 2), line, index % 2);
      if (index < 8) access(OP_RD_SHARED, 4'(4 + index % 2), line, index % 2);
    end
    wait_quiet();

    // Agent 9 has never held the line
    stranger = alias_of(base, 9);
    void'(issue(OP_RD_SHARED, 6, race_line(bank, set), 0, 4));
    ticket = issue(OP_WR_BACK, 9, stranger, 1, 10);
    requests[ticket].allowed = ALLOW_ERROR | ALLOW_RETRY;
    wait_quiet(4000);
    progress($sformatf("WR_BACK of line %h by agent 9: response %0d", stranger, response_kind_log[ticket]));
    access(OP_RD_SHARED, 7, stranger, 0);
  endtask

  // Read whose directory victim is the record of a line with a pending request
  // The first line read into an empty directory set takes way 0, and a full set without
  // spilled records gives way 0 up as the victim.
  task automatic victim_pending();
    int bank = 3;
    int set = 150;
    int ticket;
    logic [33:0] lines [$];
    logic [15:0] holders [$];
    logic [33:0] reader;
    progress("read whose victim's line has a pending request");
    for (int index = 0; index < 8; index++) begin
      lines.push_back(race_line(bank, set));
      access(index == 0 ? OP_RD_UNIQUE : OP_RD_SHARED, 4'(4 + index), lines[index], index % 2);
    end
    wait_quiet();

    // Agent 2 waits for agent 4's SNP_ACK, which is held
    hold_acks = 1;
    void'(issue(OP_RD_SHARED, 2, lines[0], 0, 0));
    while (held_acks.size() == 0) @(posedge clk);
    clocks(20);
    reader = race_line(bank, set);
    ticket = issue(OP_RD_SHARED, 3, reader, 1, 0);
    requests[ticket].allowed = ALLOW_RETRY;
    requests[ticket].abandon_on_retry = 1'b1;
    while (requests.exists(ticket)) @(posedge clk);
    progress($sformatf("read of line %h while line %h waits: response %0d", reader, lines[0], response_kind_log[ticket]));
    hold_acks = 0;
    release_acks(0);
    wait_quiet();

    // Once nothing waits, the read goes through and every holder is still listed
    access(OP_RD_SHARED, 3, reader, 1);
    snoop_union.delete();
    foreach (lines[index]) holders.push_back(holders_of(lines[index]));
    take_and_check(lines, holders, 12, "displaced record of a pending line");
  endtask

  // Spill line evicted between a writeback's refetch and its replay
  // The refetch read touches the spill line last, but a hit that reaches S3 in the cycle in
  // which that read finishes takes the touch instead, so the next install still picks the
  // spill line. The miss's install is queued just behind the refetch read, and EVICTs of the
  // directory set keep the replay out of S0 until the eviction has read the record. The EVICTs
  // may start 21 to 26 cycles after the WR_BACK, while the hit must be exact.
  localparam int REFETCH_MISS_LEAD = 20;
  localparam int REFETCH_HIT_DELAY = 21;
  localparam int REFETCH_EVICT_DELAY = 23;
  localparam int REFETCH_READ_BOUND = 2000;

  task automatic refetch_eviction_attempt(int bank, int set, int hit_delay, output bit reached);
    logic [33:0] lines [$];
    logic [33:0] fillers [$];
    logic [33:0] line;
    int pending_before;
    int writeback;
    int reader;

    // Agent 9 holds the eight spilled records, and six fillers share the cache set
    fill_directory_set(bank, set, OP_RD_UNIQUE, 9, lines);
    for (int index = 0; index < 6; index++) begin
      fillers.push_back(race_line(bank, set ^ 128));
      access(OP_RD_SHARED, 14, fillers[index], index % 2);
    end
    wait_quiet();

    // Point the replacement tree at the spill line
    // The spill line sits in way 0 and fillers 3, 1 and 2 in ways 1, 2 and 4.
    access(OP_RD_SHARED, 8, fillers[2], 0);
    access(OP_RD_SHARED, 9, fillers[0], 0);
    access(OP_RD_SHARED, 10, fillers[1], 0);
    wait_quiet();

    // Miss of the cache set, WR_BACK, hit and EVICTs
    line = lines[0];
    void'(modify_new(9, line));
    snoop_union.delete();
    pending_before = pending_acks;
    void'(issue(OP_RD_SHARED, 12, race_line(bank, set ^ 128), 0, 0));
    writeback = issue(OP_WR_BACK, 9, line, 1, REFETCH_MISS_LEAD);
    void'(issue(OP_RD_SHARED, 0, fillers[1], 0, REFETCH_MISS_LEAD + hit_delay));
    for (int index = 0; index < 16; index++)
      void'(issue(OP_EVICT, 15, race_line(bank, set), index % 2, REFETCH_MISS_LEAD + REFETCH_EVICT_DELAY + index));
    wait_quiet(4000);

    // Reached when the spill engine's back-invalidation met agent 9 still writing back
    reached = union_of(line)[9] && pending_acks > pending_before;
    progress($sformatf("set %0d, hit %0d cycles after the WR_BACK: response %0d, line %h back-invalidated at %h%s", set,
                       hit_delay, response_kind_log[writeback], line, union_of(line),
                       reached ? " while its WR_BACK waited" : ""));
    if (!reached) return;

    // Every later request of the line must complete
    reader = issue(OP_RD_SHARED, 4, line, 0, 0);
    for (int waited = 0; waited < REFETCH_READ_BOUND && requests.exists(reader); waited++) @(posedge clk);
    if (requests.exists(reader)) begin
      fail($sformatf("read of line %h has no response after %0d cycles, behind the spill line eviction that crossed its WR_BACK",
                     line, REFETCH_READ_BOUND));
      drop_stuck();
    end
  endtask

  task automatic refetch_eviction();
    int bank = 1;
    bit reached = 0;
    progress("spill line evicted between a WR_BACK's refetch and its replay");
    for (int attempt = 0; attempt < 3 && !reached; attempt++)
      refetch_eviction_attempt(bank, 96 + 2 * attempt, REFETCH_HIT_DELAY + (attempt == 2 ? 1 : -attempt), reached);
    if (!reached) fail("no attempt evicted the spill line while the WR_BACK waited for its replay");
  endtask

  // Every race, at the end of the spill run or alone
  task automatic spill_races(string only);
    quick_delays();
    dram_delay_min = 8;
    dram_delay_max = 8;
    if (only == "" || only == "assign_race") assign_race();
    if (only == "" || only == "displaced_writeback") displaced_writeback();
    if (only == "" || only == "victim_pending") victim_pending();
    if (only == "" || only == "alias_writeback") alias_writeback();
    if (only == "" || only == "refetch_eviction") refetch_eviction();
  endtask
