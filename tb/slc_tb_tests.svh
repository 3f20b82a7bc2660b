// Testbench runs

  logic [33:0] pool [$];

  // Start after the reset at time zero
  task automatic start();
    wait_reset_done();
    wait_ready();
    check_reset_registers();
  endtask

  task automatic check_reset_registers();
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 32'hF, 32'hF, "STATUS bank ready");
    apb_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after reset");
  endtask

  // Register map and access errors
  task automatic check_register_access();
    logic [11:0] unused_addresses [6] = '{12'h00C, 12'h018, 12'h0FC, 12'h180, 12'h7F0, 12'hFFC};
    logic [31:0] data;
    bit slverr;
    progress("register access");
    apb_write(REG_ID, 32'h0, slverr);
    if (!slverr) fail("write to ID completes without slverr");
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'h0, slverr);
    if (!slverr) fail("write to STATUS completes without slverr");
    apb_write(REG_ECC_LOG, 32'h0, slverr);
    if (!slverr) fail("write to ECC_LOG completes without slverr");
    read_counter(1, CNT_LOOKUP, data);
    apb_write(counter_address(1, CNT_LOOKUP), data + 32'd77, slverr);
    if (!slverr) fail("write to a counter completes without slverr");
    apb_expect(counter_address(1, CNT_LOOKUP), 32'hFFFF_FFFF, data, "lookup counter after a write");
    foreach (unused_addresses[index]) begin
      logic [11:0] address = unused_addresses[index];
      apb_read(address, data, slverr);
      if (!slverr) fail($sformatf("read of unused address %h completes without slverr", address));
      apb_write(address, 32'h1, slverr);
      if (!slverr) fail($sformatf("write of unused address %h completes without slverr", address));
    end
    apb_write_ok(REG_ECC_CLEAR, 32'h1);
    apb_expect(REG_ECC_LOG, 32'hFFFF_FFFF, 32'h0, "ECC_LOG after a clear");
    apb_write_ok(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL after writing 0");
    apb_write_ok(REG_CONTROL, 32'h3);
    apb_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after writing 3");
  endtask

  // Random coherent traffic from all agents
  function automatic void random_request();
    logic [3:0] agent = roll(AGENTS);
    logic [33:0] line = pool[roll(pool.size())];
    bit port = roll(2);
    int pick = roll(100);
    if (busy(agent, line)) return;
    if (queued(port) > 12 || free_ids(port) < 16) return;
    case (state_of(agent, line))
      ST_I: void'(issue(pick < 60 ? OP_RD_SHARED : OP_RD_UNIQUE, agent, line, port, 0));
      ST_S: begin
        if (pick < 35) void'(issue(OP_RD_UNIQUE, agent, line, port, 0));
        else if (pick < 70) void'(issue(OP_EVICT, agent, line, port, 0));
        else set_state(agent, line, ST_I);
      end
      ST_U: begin
        if (pick < 30) void'(modify_new(agent, line));
        else if (pick < 55) void'(issue(OP_EVICT, agent, line, port, 0));
        else if (pick < 80) void'(issue(OP_WR_BACK, agent, line, port, 0));
        else set_state(agent, line, ST_I);
      end
      ST_M: begin
        if (pick < 70) void'(issue(OP_WR_BACK, agent, line, port, 0));
        else void'(modify_new(agent, line));
      end
      default: ;
    endcase
  endfunction

  task automatic random_traffic(int length, int rate);
    repeat (length) begin
      @(posedge clk);
      if (reset_active || !cluster_ready) continue;
      if (chance(rate)) random_request();
      if (chance(rate)) random_request();
    end
  endtask

  function automatic void random_delays();
    request_gap_percent = 20;
    wd_gap_percent = 30;
    snp_ready_percent = 70;
    axi_ready_percent = 70;
    r_valid_percent = 80;
    dram_delay_min = 2;
    dram_delay_max = 40;
    ack_delay_max = 12;
    retry_delay_max = 12;
  endfunction

  function automatic void quick_delays();
    request_gap_percent = 0;
    wd_gap_percent = 0;
    snp_ready_percent = 100;
    axi_ready_percent = 100;
    r_valid_percent = 100;
    dram_delay_min = 4;
    dram_delay_max = 16;
    ack_delay_max = 3;
    retry_delay_max = 8;
  endfunction

  // Pools of lines
  function automatic void spread_pool(int count);
    pool.delete();
    for (int index = 0; index < count; index++) pool.push_back(make_line(index % 4, (index * 37) % 256, 24'h000200 + index / 4));
  endfunction

  // Lines of two cache sets per bank, so that fills evict dirty lines and spill lines
  function automatic void dense_pool();
    pool.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 24; index++) begin
        int set = (index % 2 == 0) ? 12 : 140;
        pool.push_back(make_line(bank, set, 24'h000300 + index));
      end
    end
  endfunction

  // Lines of one directory set with one partial tag, so that summaries match falsely
  function automatic void add_alias_lines(int bank, int set, int count);
    for (int index = 1; index <= count; index++) pool.push_back(make_line(bank, set, (index << 14) | 14'h0155));
  endfunction

  // Pace a list of independent accesses
  task automatic issue_paced(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port);
    while (queued(port) > 12 || free_ids(port) < 8) @(posedge clk);
    void'(issue(opcode, agent, line, port, 0));
  endtask

  function automatic logic [15:0] union_of(logic [33:0] line);
    if (snoop_union.exists(line)) return snoop_union[line];
    return '0;
  endfunction

  // Workload: hit latency and sustained read throughput
  task automatic test_workload();
    longint latency [4][3];
    longint worst = 0;
    longint first = -1;
    int stream_length = 384;
    int issued [2];
    int snapshot;
    int snapshot_low;
    logic [31:0] value;
    logic [33:0] plain [4];
    logic [33:0] spilled_hit [4];
    logic [33:0] summary_miss [4];
    real rate [2];
    real figure;
    logic [31:0] hits_before [4];
    logic [31:0] misses_before [4];
    int stream_reads [4];

    start();
    check_register_access();
    quick_delays();
    clear_counters();

    // Preload the stream lines
    progress("preload 256 lines");
    for (int index = 0; index < 256; index++)
      issue_paced(OP_RD_SHARED, index % 16, make_line(index % 4, index / 4, 24'h000040), index % 2);
    wait_quiet();

    // Put a spill line in one directory set of every bank
    progress("spill lines for the latency probes");
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 9; index++)
        issue_paced(OP_RD_SHARED, index, make_line(bank, 200, 24'h000100 + index), bank % 2);
    end
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      plain[bank] = make_line(bank, 5, 24'h000040);
      spilled_hit[bank] = make_line(bank, 200, 24'h000108);
      summary_miss[bank] = make_line(bank, 200, 24'h000180);
      access(OP_RD_SHARED, 12, summary_miss[bank], 1);
      access(OP_EVICT, 12, summary_miss[bank], 1);
      access(OP_RD_SHARED, 10, spilled_hit[bank], 0);
    end

    // Probe each bank alone
    progress("hit latency probes");
    for (int bank = 0; bank < 4; bank++) begin
      probe(15, plain[bank], bank % 2, latency[bank][0]);
      probe(11, spilled_hit[bank], bank % 2, latency[bank][1]);
      probe(13, summary_miss[bank], (bank + 1) % 2, latency[bank][2]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      longint bank_worst = 0;
      for (int kind = 0; kind < 3; kind++) begin
        if (latency[bank][kind] > bank_worst) bank_worst = latency[bank][kind];
        if (first < 0) first = latency[bank][kind];
        if (latency[bank][kind] != first)
          fail($sformatf("bank %0d hit latency %0d (probe %0d) differs from %0d", bank, latency[bank][kind], kind, first));
      end
      $display("bank %0d hit latency %0d cycles (directory hit %0d, with spill line %0d, summary miss %0d)", bank,
               bank_worst, latency[bank][0], latency[bank][1], latency[bank][2]);
      if (bank_worst > worst) worst = bank_worst;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > HIT_LATENCY_LIMIT) fail($sformatf("hit latency %0d cycles is above %0d", worst, HIT_LATENCY_LIMIT));

    // Stream RD_SHARED hits from both ports
    progress($sformatf("stream of %0d reads per port", stream_length));
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      read_hits_misses(bank, hits_before[bank], misses_before[bank]);
      stream_reads[bank] = 0;
    end
    for (int index = 0; index < 256; index++) set_state(index % 16, make_line(index % 4, index / 4, 24'h000040), ST_I);
    for (int port = 0; port < 2; port++) begin
      issued[port] = 0;
      stream_done[port] = 0;
      stream_beats[port] = 0;
    end
    stream_window_cycles = 0;
    snapshot = -1;
    snapshot_low = 0;
    while (issued[0] < stream_length || issued[1] < stream_length || requests.num() > 0) begin
      for (int port = 0; port < 2; port++) begin
        while (issued[port] < stream_length && queued(port) < 8) begin
          int index = issued[port];
          int bank = (index + 2 * port) % 4;
          int set = (index / 4 + 32 * port) % 64;
          int ticket = issue(OP_RD_SHARED, port + 2 * ((index / 256) % 8), make_line(bank, set, 24'h000040), port, 0);
          requests[ticket].stream = 1'b1;
          requests[ticket].allowed = ALLOW_DATA;
          issued[port]++;
          stream_reads[bank]++;
        end
      end
      if (!stream_window && stream_done[0] >= 16 && stream_done[1] >= 16 && issued[0] < stream_length) begin
        stream_window = 1'b1;
        snapshot = apb_post(1'b0, counter_address(0, CNT_LOOKUP), '0);
        snapshot_low = count_requests[0];
      end
      if (stream_window && (issued[0] >= stream_length || issued[1] >= stream_length) &&
          (queued(0) == 0 || queued(1) == 0)) begin
        stream_window = 1'b0;
      end
      @(posedge clk);
    end
    stream_window = 1'b0;
    for (int port = 0; port < 2; port++) begin
      rate[port] = stream_window_cycles > 0 ? real'(stream_beats[port]) / real'(stream_window_cycles) : 0.0;
      $display("port %0d read beats %0d in %0d cycles", port, stream_beats[port], stream_window_cycles);
    end
    figure = rate[0] < rate[1] ? rate[0] : rate[1];
    $display("FIGURE read_beats_per_port_cycle %0.3f", figure);

    // Counter snapshot taken while the stream ran
    apb_wait(snapshot);
    if (apb_accesses[snapshot].rdata < snapshot_low || apb_accesses[snapshot].rdata > count_requests[0])
      fail($sformatf("lookup snapshot %0d is outside the %0d to %0d lookups of its access", apb_accesses[snapshot].rdata,
                     snapshot_low, count_requests[0]));

    // Counters against the port events, exact for the stream of hits
    progress("counters after the stream");
    check_read_counters();
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] hits;
      logic [31:0] misses;
      read_hits_misses(bank, hits, misses);
      if (misses != misses_before[bank])
        fail($sformatf("bank %0d miss counter moved from %0d to %0d during a stream of hits", bank, misses_before[bank], misses));
      if (hits - hits_before[bank] != stream_reads[bank])
        fail($sformatf("bank %0d hit counter moved by %0d during a stream of %0d hits", bank, hits - hits_before[bank],
                       stream_reads[bank]));
    end
    for (int bank = 0; bank < 4; bank++) begin
      read_counter(bank, CNT_SPILL, value);
      if (value == 0) fail($sformatf("bank %0d spill counter is 0 after nine records in one set", bank));
      read_counter(bank, CNT_REFETCH, value);
      progress($sformatf("bank %0d refetches %0d", bank, value));
    end

    // Mixed traffic for activity
    progress("mixed traffic");
    spread_pool(64);
    for (int index = 0; index < 32; index++) pool.push_back(make_line(index % 4, index / 4, 24'h000040));
    add_alias_lines(2, 77, 10);
    for (int index = 0; index < 12; index++) pool.push_back(make_line(index % 4, 60 + 128 * (index % 2), 24'h000500 + index));
    modify_percent = 50;
    random_traffic(2500, 45);
    wait_quiet();
    check_port_counters();
  endtask

  // Same-line requests from both ports, 0 to 3 cycles apart
  longint distance_seen [4];

  task automatic same_line_pair(logic [2:0] first_op, logic [2:0] second_op, int distance, int bank, bit hit);
    logic [33:0] line = fresh_line(bank);
    int first_ticket;
    int second_ticket;
    longint apart;
    if (hit) access(OP_RD_SHARED, 5, line, 0);
    wait_quiet();
    first_ticket = issue(first_op, 1, line, 0, 4);
    second_ticket = issue(second_op, 2, line, 1, 4 + distance);
    wait_quiet();
    apart = accept_log[second_ticket] - accept_log[first_ticket];
    if (apart >= 0 && apart < 4) distance_seen[apart]++;
    if (state_of(1, line) == ST_U) void'(modify_new(1, line));
    access(OP_RD_SHARED, 3, line, distance % 2);
    access(OP_RD_UNIQUE, 4, line, 1 - distance % 2);
  endtask

  task automatic write_back_pair(logic [2:0] read_op, int distance, int bank, bit write_port);
    logic [33:0] line = fresh_line(bank);
    int write_ticket;
    int read_ticket;
    longint apart;
    access(OP_RD_UNIQUE, 6, line, 0);
    void'(modify_new(6, line));
    wait_quiet();
    write_ticket = issue(OP_WR_BACK, 6, line, write_port, 4);
    read_ticket = issue(read_op, 7, line, !write_port, 4 + distance);
    wait_quiet();
    apart = accept_log[read_ticket] - accept_log[write_ticket];
    if (apart >= 0 && apart < 4) distance_seen[apart]++;
    access(OP_RD_SHARED, 8, line, 0);
  endtask

  // EVICT of a cached line followed 0 to 3 cycles later by another agent's read of it
  // The read meets the EVICT's directory write and must see the record without the evicting
  // agent. In the same cycle the two can be taken either way round, and an EVICT behind the read
  // may leave its presence bit.
  task automatic evict_then_read(int bank, int distance, logic [2:0] read_op);
    logic [33:0] line = fresh_line(bank);
    logic [15:0] kept = read_op == OP_RD_UNIQUE ? 16'h0008 : 16'h000C;
    access(OP_RD_SHARED, 1, line, 0);
    access(OP_RD_SHARED, 2, line, 1);
    wait_quiet();
    void'(issue(OP_EVICT, 1, line, 0, 4));
    void'(issue(read_op, 3, line, 1, 4 + distance));
    wait_quiet();
    if (read_op == OP_RD_UNIQUE && distance > 0 && union_of(line) != 16'h0004)
      fail($sformatf("bank %0d: RD_UNIQUE %0d cycles after an EVICT of line %h back-invalidates %h", bank, distance, line,
                     union_of(line)));
    snoop_union.delete();
    access(OP_RD_UNIQUE, 4, line, distance % 2);
    if (union_of(line) != kept && !(distance == 0 && union_of(line) == (kept | 16'h0002)))
      fail($sformatf("bank %0d: EVICT and a read %0d cycles later leave line %h back-invalidated at %h", bank, distance, line,
                     union_of(line)));
  endtask

  // A tag write in one macro leaves the set at the same address of the other macro alone
  task automatic tag_macro_pair(int bank, bit upper_dirty);
    logic [33:0] dirty = make_line(bank, upper_dirty ? 100 : 36, 24'h00B000 + bank);
    logic [33:0] other = make_line(bank, upper_dirty ? 36 : 100, 24'h00B100 + bank);
    access(OP_RD_UNIQUE, 1, dirty, 0);
    void'(modify_new(1, dirty));
    access(OP_WR_BACK, 1, dirty, 0);
    access(OP_RD_SHARED, 2, other, 1);
    access(OP_RD_SHARED, 3, dirty, 0);
  endtask

  // Read fresh lines of the same cache set until the line has had the given number of victim writes
  task automatic evict_line(logic [33:0] line, int writes, inout int filler);
    int count = 0;
    while (count < 12 && !(aw_count.exists(line) && aw_count[line] >= writes)) begin
      logic [33:0] other = make_line(line[1:0], line[9:2] ^ 8'h80, 24'h006100 + filler);
      filler++;
      count++;
      access(OP_RD_SHARED, 4, other, filler % 2);
      access(OP_EVICT, 4, other, filler % 2);
    end
  endtask

  // Two victim writes of one line in the cluster at once
  // The memory applies a write with its B response and orders B only within an id, so DRAM keeps
  // the older line if the two writes carry different ids. Reads of the cache set share the write
  // id and wait for the held B response, so the second eviction is made by writebacks of lines
  // that the cache no longer holds, and a read of the line must then wait for both writes.
  task automatic victim_write_pair(int bank, int directory_set);
    logic [33:0] line = make_line(bank, directory_set, 24'h006000);
    logic [33:0] others [14];
    logic [31:0] second_version;
    int filler = 0;
    int reader;
    int installs = 0;
    int waited = 0;
    longint first_b;

    // Lines of the same cache set, held modified by agents 5 to 15 and then flushed from the cache
    // The lines are split over both directory sets of the cache set, so that no record spills
    // and no spill-line eviction takes them from their agents.
    foreach (others[other]) begin
      others[other] = make_line(bank, directory_set ^ (other % 2 ? 8'h80 : 8'h00), 24'h006200 + other);
      access(OP_RD_UNIQUE, 5 + other % 11, others[other], other % 2);
      void'(modify_new(5 + other % 11, others[other]));
    end
    repeat (12) begin
      logic [33:0] other = make_line(bank, directory_set ^ 8'h80, 24'h006100 + filler);
      filler++;
      access(OP_RD_SHARED, 4, other, filler % 2);
      access(OP_EVICT, 4, other, filler % 2);
    end

    // Make the line dirty in the cache and give it to agent 2
    access(OP_RD_UNIQUE, 1, line, 0);
    void'(modify_new(1, line));
    access(OP_WR_BACK, 1, line, 0);
    access(OP_RD_UNIQUE, 2, line, 1);
    wait_quiet();

    // Evict it by fills, holding the B response of its first write
    b_hold_line = line;
    b_hold_until = cycle + 6000;
    evict_line(line, 1, filler);
    if (!aw_count.exists(line)) fail($sformatf("line %h was not written to DRAM after 12 fills of its set", line));

    // Write it back and evict it again by writebacks that install the other lines. The later
    // ones evict dirty lines too, whose writes wait behind the same id, so that the writeback
    // buffer holds up to eight entries of the bank at once.
    second_version = modify_new(2, line);
    access(OP_WR_BACK, 2, line, 1);
    foreach (others[other]) begin
      if (state_of(5 + other % 11, others[other]) != ST_M) continue;
      access(OP_WR_BACK, 5 + other % 11, others[other], other % 2);
      installs++;
    end
    if (installs < 12) fail($sformatf("only %0d of the fourteen lines of set %0d were still held for a writeback", installs, directory_set));

    // Let the first B response through, which must release the second write alone
    clocks(100);
    if (cycle >= b_hold_until || b_cycle.exists(line))
      fail($sformatf("the first write of line %h got its B response before the second eviction", line));
    b_hold_pass = 1;
    while (!b_cycle.exists(line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    first_b = b_cycle.exists(line) ? b_cycle[line] : cycle;
    waited = 0;
    while (aw_count[line] < 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (aw_count[line] < 2) fail($sformatf("line %h was not evicted again by the writebacks of fourteen lines of its set", line));
    else progress($sformatf("bank %0d line %h: second write issued %0d cycles after the first one's B response", bank, line,
                            aw_cycle[line] - first_b));

    // A read of the line waits for the second B response
    reader = issue(OP_RD_SHARED, 3, line, 0, 0);
    clocks(200);
    if (!requests.exists(reader))
      fail($sformatf("a read of line %h completed while its second victim write waited for B", line));
    b_hold_until = 0;
    wait_ticket(reader);
    wait_quiet();
    if (dram_line(line) !== pattern_line(line, second_version))
      fail($sformatf("DRAM holds an older value of line %h after its two victim writes", line));

    // Read back the lines whose writes waited behind the pair
    foreach (others[other]) access(OP_RD_SHARED, 3, others[other], other % 2);
  endtask

  // The line hit last in a cache set is not the next one replaced
  // Replacement is a tree per cache set, touched by hits and installs. A dirty line is installed
  // first, seven clean lines fill the other ways, and the dirty line is hit last. Hits of eight
  // lines of another set follow, which must leave this set alone, so the next fill evicts a clean
  // line and writes nothing to DRAM.
  task automatic replacement_after_hit(int bank, int set, int other_set);
    logic [33:0] hit = make_line(bank, set, 24'h00D000);
    logic [33:0] others [8];
    int writes;
    access(OP_RD_UNIQUE, 1, hit, 0);
    void'(modify_new(1, hit));
    access(OP_WR_BACK, 1, hit, 0);
    for (int way = 1; way < 8; way++) begin
      logic [33:0] line = make_line(bank, set, 24'h00D000 + way);
      access(OP_RD_SHARED, 2, line, way % 2);
      access(OP_EVICT, 2, line, way % 2);
    end
    foreach (others[way]) begin
      others[way] = make_line(bank, other_set, 24'h00D100 + way);
      access(OP_RD_SHARED, 4, others[way], way % 2);
      access(OP_EVICT, 4, others[way], way % 2);
    end

    // Hit the dirty line, then every line of the other set
    access(OP_RD_SHARED, 9, hit, 1);
    access(OP_EVICT, 9, hit, 1);
    foreach (others[way]) begin
      access(OP_RD_SHARED, 6, others[way], way % 2);
      access(OP_EVICT, 6, others[way], way % 2);
    end

    // Fill the set once more
    writes = aw_count.exists(hit) ? aw_count[hit] : 0;
    access(OP_RD_SHARED, 10, make_line(bank, set, 24'h00D008), 0);
    wait_quiet();
    if ((aw_count.exists(hit) ? aw_count[hit] : 0) != writes)
      fail($sformatf("bank %0d: line %h, hit last in cache set %0d, was evicted by the next fill of the set", bank, hit,
                     set % 128));
    access(OP_RD_SHARED, 11, hit, 0);
  endtask

  // The line installed first in a full set is replaced first
  // Eight installs in way order leave the tree pointing at way 0, where a dirty line sits. An install
  // in an empty set of the same bank just before the fill takes way 0 there, and must leave this set's
  // tree alone. The fill must then write the dirty line to DRAM.
  task automatic replacement_in_install_order(int bank, int set, int other_set);
    logic [33:0] first = make_line(bank, set, 24'h00E000);
    logic [33:0] other = make_line(bank, other_set, 24'h00E100);
    int writes;
    access(OP_RD_UNIQUE, 1, first, 0);
    void'(modify_new(1, first));
    access(OP_WR_BACK, 1, first, 0);
    for (int way = 1; way < 8; way++) begin
      logic [33:0] line = make_line(bank, set, 24'h00E000 + way);
      access(OP_RD_SHARED, 2, line, way % 2);
      access(OP_EVICT, 2, line, way % 2);
    end
    access(OP_RD_SHARED, 3, other, 1);
    access(OP_EVICT, 3, other, 1);
    wait_quiet();

    writes = aw_count.exists(first) ? aw_count[first] : 0;
    access(OP_RD_SHARED, 4, make_line(bank, set, 24'h00E008), 0);
    wait_quiet();
    if ((aw_count.exists(first) ? aw_count[first] : 0) == writes)
      fail($sformatf("bank %0d: dirty line %h, installed first in cache set %0d, was not written by the next fill",
                     bank, first, set % 128));
    access(OP_RD_SHARED, 5, first, 1);
  endtask

  // Clean lines replaced in one way are never written to DRAM
  // Hits of ways 4, 7 and 0 point the tree at way 5, so the ninth fill replaces the clean line
  // there and the tenth replaces the ninth.
  task automatic clean_replacements(int bank, int set);
    logic [33:0] lines [10];
    int steer [3] = '{4, 7, 0};
    foreach (lines[index]) lines[index] = make_line(bank, set, 24'h00E200 + index);
    for (int index = 0; index < 10; index++) begin
      if (index >= 8) begin
        foreach (steer[step]) begin
          access(OP_RD_SHARED, 6, lines[steer[step]], step % 2);
          access(OP_EVICT, 6, lines[steer[step]], step % 2);
        end
      end
      access(OP_RD_SHARED, 2, lines[index], index % 2);
      access(OP_EVICT, 2, lines[index], index % 2);
    end
    wait_quiet();
    foreach (lines[index])
      if (aw_count.exists(lines[index]))
        fail($sformatf("bank %0d: clean line %h of cache set %0d was written to DRAM", bank, lines[index], set % 128));
  endtask

  // EVICTs of the only holders of one directory set, sent from both ports at once
  // Two EVICTs accepted in one cycle reach S3 one cycle apart, so the second is stacked on the
  // directory write of the first. With pairs, every record must be freed, and eight new lines
  // must then fit without a spill. With all eight at once, every record must be freed as well.
  task automatic stacked_evicts(int bank, int set, int group);
    logic [33:0] lines [16];
    logic [31:0] spills_before;
    logic [31:0] spills_after;
    foreach (lines[index]) lines[index] = make_line(bank, set, 24'h00E300 + index);
    for (int index = 0; index < 8; index++) access(OP_RD_SHARED, index, lines[index], index % 2);
    wait_quiet();
    read_counter(bank, CNT_SPILL, spills_before);
    for (int first = 0; first < 8; first += group) begin
      for (int index = first; index < first + group; index++) void'(issue(OP_EVICT, index, lines[index], index % 2, 4));
      wait_quiet();
    end
    for (int index = 8; index < 16; index++) access(OP_RD_SHARED, index, lines[index], index % 2);
    read_counter(bank, CNT_SPILL, spills_after);
    if (spills_after != spills_before)
      fail($sformatf("bank %0d: %0d spills after EVICTs in groups of %0d emptied directory set %0d and eight new lines came",
                     bank, spills_after - spills_before, group, set));
  endtask

  // Lines held by two agents each, and both EVICTs of every line in one burst
  // The second EVICT of a line is stacked on the first, and must free the record that the
  // first leaves with one holder.
  task automatic stacked_evict_pairs(int bank, int set);
    logic [33:0] lines [16];
    logic [31:0] spills_before;
    logic [31:0] spills_after;
    foreach (lines[index]) lines[index] = make_line(bank, set, 24'h00E400 + index);
    for (int index = 0; index < 8; index++) begin
      access(OP_RD_SHARED, index, lines[index], 0);
      access(OP_RD_SHARED, index + 8, lines[index], 1);
    end
    wait_quiet();
    read_counter(bank, CNT_SPILL, spills_before);
    for (int index = 0; index < 8; index++) begin
      void'(issue(OP_EVICT, index, lines[index], 0, 4));
      void'(issue(OP_EVICT, index + 8, lines[index], 1, 4));
    end
    wait_quiet();
    for (int index = 8; index < 16; index++) access(OP_RD_SHARED, index - 8, lines[index], index % 2);
    read_counter(bank, CNT_SPILL, spills_after);
    if (spills_after != spills_before)
      fail($sformatf("bank %0d: %0d spills after both holders of eight lines of directory set %0d sent EVICT and eight new lines came",
                     bank, spills_after - spills_before, set));
  endtask

  task automatic test_same_line();
    start();
    quick_delays();

    // Bank 0 is still empty, so every way of these sets is known
    progress("replacement order, dirty bits and stacked EVICTs in bank 0");
    replacement_in_install_order(0, 33, 40);
    replacement_in_install_order(0, 87, 41);
    clean_replacements(0, 65);
    stacked_evicts(0, 30, 2);
    stacked_evicts(0, 31, 8);
    stacked_evict_pairs(0, 29);

    for (int index = 0; index < 4; index++) distance_seen[index] = 0;
    // The nearest and the farthest bank
    for (int bank = 0; bank < 4; bank += 3) begin
      progress($sformatf("same-line pairs in bank %0d", bank));
      for (int distance = 0; distance < 4; distance++) begin
        same_line_pair(OP_RD_UNIQUE, OP_RD_SHARED, distance, bank, 1'b1);
        same_line_pair(OP_RD_SHARED, OP_RD_UNIQUE, distance, bank, 1'b1);
        same_line_pair(OP_RD_UNIQUE, OP_RD_SHARED, distance, bank, 1'b0);
        same_line_pair(OP_RD_UNIQUE, OP_RD_UNIQUE, distance, bank, 1'b1);
        write_back_pair(OP_RD_SHARED, distance, bank, 1'b0);
        write_back_pair(OP_RD_UNIQUE, distance, bank, 1'b1);
      end
    end

    // Same pairs on one port, taken in the order accepted
    progress("same-line pairs on one port");
    for (int bank = 0; bank < 4; bank++) begin
      logic [33:0] line = fresh_line(bank);
      access(OP_RD_UNIQUE, 9, line, 0);
      void'(modify_new(9, line));
      void'(issue(OP_WR_BACK, 9, line, 1, 0));
      void'(issue(OP_RD_SHARED, 10, line, 1, 0));
      void'(issue(OP_RD_UNIQUE, 11, line, 1, 0));
      wait_quiet();
    end
    progress($sformatf("accepted apart: 0 cycles %0d, 1 cycle %0d, 2 cycles %0d, 3 cycles %0d", distance_seen[0],
                       distance_seen[1], distance_seen[2], distance_seen[3]));
    for (int distance = 1; distance < 4; distance++)
      if (distance_seen[distance] == 0) fail($sformatf("no same-line pair was accepted %0d cycles apart", distance));

    progress("EVICT then read, and tag writes in both macros, in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      for (int distance = 0; distance < 4; distance++) evict_then_read(bank, distance, OP_RD_SHARED);
      evict_then_read(bank, 1, OP_RD_UNIQUE);
      tag_macro_pair(bank, 1'b1);
      tag_macro_pair(bank, 1'b0);
    end

    progress("replacement after a hit in banks 0 and 3");
    replacement_after_hit(0, 90, 122);
    replacement_after_hit(3, 22, 120);

    progress("two victim writes of one line");
    for (int bank = 0; bank < 4; bank += 3) victim_write_pair(bank, 70 + bank);
  endtask

  // Read data of a line leaves before a later back-invalidation of it to the same agent
  task automatic data_before_snoop();
    progress("read data ahead of a later back-invalidation");
    for (int variant = 0; variant < 16; variant++) begin
      int bank = variant % 4;
      logic [33:0] line = fresh_line(bank);
      bit port = variant % 2;
      logic [2:0] first_op = (variant / 8) ? OP_RD_SHARED : OP_RD_UNIQUE;
      if ((variant / 4) % 2) begin
        access(OP_RD_SHARED, 5, line, 0);
        access(OP_EVICT, 5, line, 0);
      end
      wait_quiet();
      watch_agent = 1;
      watch_line = line;
      watch_ticket = issue(first_op, 1, line, port, 2);
      void'(issue(OP_RD_UNIQUE, 2, line, port, 3 + variant % 3));
      wait_quiet();
      watch_ticket = -1;
      if (!union_of(line)[1]) fail($sformatf("variant %0d: the second read did not back-invalidate the first reader", variant));
      snoop_union.delete();
    end
  endtask

  // RD_UNIQUE from a shared holder queued behind another agent's RD_UNIQUE of the line
  task automatic upgrade_behind_unique();
    int exercised = snoops_to_readers;
    progress("RD_UNIQUE from a shared holder behind another RD_UNIQUE");
    for (int variant = 0; variant < 8; variant++) begin
      int bank = variant % 4;
      logic [33:0] line = fresh_line(bank);
      int waited = 0;
      access(OP_RD_SHARED, 1, line, 0);
      access(OP_RD_SHARED, 3, line, 1);
      wait_quiet();
      hold_acks = variant >= 4;
      void'(issue(OP_RD_UNIQUE, 2, line, variant % 2, 2));
      void'(issue(OP_RD_UNIQUE, 1, line, (variant / 2) % 2, 3 + variant % 3));
      if (hold_acks) begin
        while (waited < 4000 && !union_of(line)[1]) begin
          @(posedge clk);
          waited++;
        end
        clocks(16);
        hold_acks = 0;
        release_acks(0);
      end
      wait_quiet();
      if (variant % 2 == (variant / 2) % 2 && state_of(1, line) != ST_U)
        fail($sformatf("variant %0d: agent 1 does not end with line %h unique after the older RD_UNIQUE", variant, line));
      if ((state_of(1, line) == ST_U) == (state_of(2, line) == ST_U))
        fail($sformatf("variant %0d: agents 1 and 2 end in states %0d and %0d", variant, state_of(1, line), state_of(2, line)));
      snoop_union.delete();
      acked_union.delete();
    end
    exercised = snoops_to_readers - exercised;
    progress($sformatf("%0d back-invalidations met a pending read of their target", exercised));
    if (exercised < 4) fail($sformatf("only %0d back-invalidations met the holder's pending RD_UNIQUE", exercised));
  endtask

  // WR_BACK crossing a back-invalidation of the same line
  task automatic test_crossing();
    int pending_start;
    start();
    quick_delays();
    pending_start = pending_acks;
    for (int variant = 0; variant < 24; variant++) begin
      int bank = variant % 4;
      logic [33:0] line = fresh_line(bank);
      logic [3:0] writer = 3;
      logic [3:0] reader = 4 + variant % 8;
      bit write_port = variant % 2;
      bit read_port = (variant / 2) % 2;
      logic [2:0] read_op = (variant % 3 == 2) ? OP_RD_UNIQUE : OP_RD_SHARED;
      int write_ticket;
      int read_ticket;
      int waited = 0;
      access(OP_RD_UNIQUE, writer, line, 0);
      void'(modify_new(writer, line));
      wait_quiet();
      write_ticket = issue_held(OP_WR_BACK, writer, line, write_port);
      hold_acks = variant >= 12;
      read_ticket = issue(read_op, reader, line, read_port, 0);

      // Wait for the writer's back-invalidation
      while (waited < 4000 && !((snoop_union.exists(line) && snoop_union[line][writer]))) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 4000) fail($sformatf("variant %0d: no back-invalidation of the writing agent", variant));

      // Send the WR_BACK after the SNP_ACK, or before it with the answer held
      if (hold_acks) begin
        release_held(0);
        clocks(2 + variant % 5 * 4);
        hold_acks = 0;
        release_acks(0);
      end else begin
        waited = 0;
        while (waited < 4000 && !(acked_union.exists(line) && acked_union[line][writer])) begin
          @(posedge clk);
          waited++;
        end
        clocks(variant % 5 * 3);
        release_held(0);
      end
      wait_quiet();
      if (response_kind_log[write_ticket] != RSP_DONE) fail($sformatf("variant %0d: WR_BACK did not complete with DONE", variant));
      if (response_log[read_ticket] <= accept_log[write_ticket])
        fail($sformatf("variant %0d: the waiting read answered at cycle %0d, before its WR_BACK arrived at %0d", variant,
                       response_log[read_ticket], accept_log[write_ticket]));
      snoop_union.delete();
      acked_union.delete();
      access(OP_RD_SHARED, 14, line, variant % 2);
    end
    progress($sformatf("crossings done, %0d SNP_ACKs without data carried the pending bit", pending_acks - pending_start));
    if (pending_acks - pending_start < 24) fail("fewer than 24 crossings answered with the pending bit");
    data_before_snoop();
    upgrade_behind_unique();

    // Crossings under random timing
    progress("random crossings");
    random_delays();
    modify_percent = 80;
    pool.delete();
    for (int index = 0; index < 8; index++) pool.push_back(make_line(index % 4, 90, 24'h000600 + index));
    random_traffic(3000, 60);
    wait_quiet();
  endtask

  // Full transaction table with SNP_ACKs queued behind reads
  task automatic test_table_full();
    int bank = 2;
    int lines = TRANSACTION_ENTRIES + 8;
    logic [33:0] held_line [$];
    logic [33:0] hit_line [$];
    int start_snoops;
    int waited;
    start();
    quick_delays();
    lookup_rates();
    misses_in_flight(3);
    misses_under_streams();

    // Lines held unique, and lines to hit
    for (int index = 0; index < lines; index++) begin
      held_line.push_back(make_line(bank, 16 + index, 24'h002000));
      issue_paced(OP_RD_UNIQUE, index % 8, held_line[index], index % 2);
    end
    for (int index = 0; index < 16; index++) begin
      hit_line.push_back(make_line(bank, 100 + index, 24'h002100));
      issue_paced(OP_RD_SHARED, 15, hit_line[index], 1);
    end
    wait_quiet();
    clear_counters();

    // Fill the table with reads that wait for held SNP_ACKs
    progress($sformatf("table full: %0d reads behind back-invalidations", lines));
    hold_acks = 1;
    ack_port = 0;
    for (int index = 0; index < lines; index++) begin
      int ticket = issue(OP_RD_SHARED, 8 + index % 8, held_line[index], 0, 0);
      requests[ticket].abandon_on_retry = (index % 8) >= 6;
    end
    waited = 0;
    while (count_retry[bank] == 0 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (count_retry[bank] == 0) fail("no RETRY with every transaction entry waiting");
    progress($sformatf("%0d snoops held, %0d retries", held_acks.size(), count_retry[bank]));

    // Hits need no entry
    for (int index = 0; index < 16; index++) begin
      int ticket = issue(OP_RD_SHARED, 13, hit_line[index], 1, 0);
      requests[ticket].allowed = ALLOW_DATA;
    end
    waited = 0;
    while (waited < 3000 && port_queue[1].size() + outstanding_on(1) > 0) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) fail("hits did not complete while the table was full");

    // Release the SNP_ACKs behind more reads on the same port
    for (int index = 0; index < 8; index++) void'(issue(OP_RD_SHARED, 12, make_line(bank, 150 + index, 24'h002200), 0, 0));
    hold_acks = 0;
    release_acks(0);
    wait_quiet();
    check_port_counters();

    // Nearly full table with a read stream
    progress("table nearly full with a read stream");
    ack_port = -1;
    for (int index = 0; index < TRANSACTION_ENTRIES - 4; index++) access(OP_RD_UNIQUE, index % 8, held_line[index], index % 2);
    for (int index = 0; index < 16; index++) set_state(13, hit_line[index], ST_I);
    start_snoops = snoop_count;
    hold_acks = 1;
    for (int index = 0; index < TRANSACTION_ENTRIES - 4; index++) void'(issue(OP_RD_SHARED, 8 + index % 6, held_line[index], 0, 0));
    waited = 0;
    while (snoop_count - start_snoops < TRANSACTION_ENTRIES - 4 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 16; index++) begin
        int ticket = issue(OP_RD_SHARED, 12 + round % 2, hit_line[index], 1, 0);
        requests[ticket].allowed = ALLOW_DATA;
        requests[ticket].stream = 1'b1;
      end
      for (int index = 0; index < 2; index++) void'(issue(OP_RD_SHARED, 14, fresh_line(bank), 1, 0));
    end
    waited = 0;
    while (waited < 4000 && port_queue[1].size() > 0) begin
      @(posedge clk);
      waited++;
    end
    clocks(200);
    hold_acks = 0;
    release_acks(0);
    wait_quiet();
    check_port_counters();
    retry_livelock();
    for (int bank = 0; bank < 4; bank += 3) evict_burst(bank, 1'b0);
    evict_burst(1, 1'b1);
    for (int bank = 1; bank < 3; bank++) writebacks_table_full(bank);
    victims_without_credits(2);
    check_port_counters();
  endtask

  // Start misses of one bank with their fill data held until the table is full
  task automatic held_misses(int bank, int reads, int ports, int retries, inout int tickets [$]);
    int reads_start = count_reads[bank];
    int retries_start = count_retry[bank];
    int held = reads < TRANSACTION_ENTRIES ? reads : TRANSACTION_ENTRIES;
    int waited = 0;
    r_valid_percent = 0;
    for (int index = 0; index < reads; index++)
      tickets.push_back(issue(OP_RD_SHARED, index % 16, fresh_line(bank), index % ports, 0));
    while (waited < 4000 && (count_reads[bank] - reads_start < held || count_retry[bank] - retries_start < retries)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("only %0d DRAM reads and %0d retries with fill data held", count_reads[bank] - reads_start,
                                       count_retry[bank] - retries_start));
    progress($sformatf("%0d misses wait for fill data, %0d retries", count_reads[bank] - reads_start,
                       count_retry[bank] - retries_start));
  endtask

  // Release held misses among retried reads sent every pace cycles on each port
  task automatic misses_under_retries(int bank, int pace, int ports, longint bound);
    int reads = 48;
    int tickets [$];
    int retries_start = count_retry[bank];
    int waited = 0;
    int left;
    progress($sformatf("finished misses against retried reads every %0d cycles on %0d ports", pace, ports));
    retry_delay_max = 0;
    port_pace[0] = pace;
    port_pace[1] = pace;
    return_bound = bound;
    return_worst = 0;
    return_count = 0;
    held_misses(bank, reads, ports, 32, tickets);
    return_watch = 1;
    r_valid_percent = 100;

    // Wait for every read
    left = reads;
    while (left > 0 && waited < 8000) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (tickets[index]) if (requests.exists(tickets[index])) left++;
    end
    return_watch = 0;
    if (left > 0) fail($sformatf("%0d of %0d retried reads are still waiting after 8000 cycles", left, reads));
    progress($sformatf("%0d late responses under retries, worst %0d cycles after their fill data (bound %0d), %0d retries",
                       return_count, return_worst, return_bound, count_retry[bank] - retries_start));
    if (return_count < TRANSACTION_ENTRIES) fail($sformatf("only %0d late responses were timed", return_count));
    port_pace[0] = 0;
    port_pace[1] = 0;
    quick_delays();
    wait_quiet();
  endtask

  // Finished misses return while retried reads take every issue slot of their bank
  // The bank's own pace of late responses is measured first without other traffic. Under the
  // retries a RETURN gets at least every fourth issue slot, and a read slot is two cycles, so each
  // late response may come at most eight cycles later for every response ahead of it.
  task automatic retry_livelock();
    int bank = 0;
    int tickets [$];
    longint bound;
    wait_quiet();
    progress("finished misses alone");
    return_bound = 1000000;
    return_worst = 0;
    return_count = 0;
    held_misses(bank, TRANSACTION_ENTRIES, 1, 0, tickets);
    return_watch = 1;
    r_valid_percent = 100;
    wait_quiet();
    return_watch = 0;
    progress($sformatf("%0d late responses alone, the last %0d cycles after its fill data", return_count, return_worst));
    bound = return_worst + 8 * (TRANSACTION_ENTRIES - 1);
    misses_under_retries(bank, 2, 1, bound);
    misses_under_retries(bank, 1, 2, bound);
  endtask

  // Keep two requests queued on each port, RD_SHARED hits of the port's lines and, where
  // asked, a WR_BACK by an agent that holds none of them after every hit
  function automatic void feed_stream(logic [33:0] lines [2][$], bit writes [2], inout int next [2]);
    for (int port = 0; port < 2; port++) begin
      logic [33:0] line;
      int ticket;
      if (lines[port].size() == 0 || port_queue[port].size() >= 2) continue;
      line = lines[port][next[port] % lines[port].size()];
      if (writes[port] && next[port] % 2 == 1) begin
        ticket = issue(OP_WR_BACK, 12, line, port, 0);
        requests[ticket].allowed = ALLOW_ERROR;
      end else begin
        ticket = issue(OP_RD_SHARED, 8 + next[port] % 4, line, port, 0);
        requests[ticket].allowed = ALLOW_DATA;
        requests[ticket].stream = 1'b1;
      end
      next[port]++;
    end
  endfunction

  // Release held misses of bank 0 on port 0 while a stream keeps the ports busy, and time
  // each late response against the bound, after which the stream stops
  task automatic misses_among_stream(logic [33:0] lines [2][$], bit writes [2], longint bound, string what);
    int tickets [$];
    int next [2] = '{0, 0};
    int waited = 0;
    int left;
    return_bound = bound;
    return_worst = 0;
    return_count = 0;
    held_misses(0, TRANSACTION_ENTRIES, 1, 0, tickets);
    progress($sformatf("finished misses of bank 0 among %s", what));
    return_watch = 1;
    r_valid_percent = 100;

    // Keep the stream going until every miss has returned
    left = tickets.size();
    while (left > 0 && waited < bound) begin
      feed_stream(lines, writes, next);
      @(posedge clk);
      waited++;
      left = 0;
      foreach (tickets[index]) if (requests.exists(tickets[index])) left++;
    end
    return_watch = 0;
    progress($sformatf("%0d late responses among %0d stream requests, worst %0d cycles after their fill data (bound %0d)",
                       return_count, next[0] + next[1], return_worst, bound));
    if (left > 0)
      fail($sformatf("%0d of %0d finished misses have not returned after %0d cycles among %s", left, tickets.size(),
                     waited, what));
    wait_quiet();
  endtask

  // Cache lines for a stream, and keep them out of the timing of late responses
  task automatic cache_stream_lines(inout logic [33:0] lines [$], input bit other_banks, input int count, input int tag,
                                    input bit port);
    for (int index = 0; index < count; index++) begin
      logic [33:0] line = make_line(other_banks ? 1 + index % 3 : 0, 200 + index, tag);
      lines.push_back(line);
      access(OP_RD_SHARED, 15, line, port);
      fill_cycle.delete(line);
    end
  endtask

  // Finished misses of bank 0 among streams that the bank and port 0 must serve
  // Bank 0 is still empty here, so every line cached first in a set takes way 0, and so does
  // every miss. The first stream reads way 0 of bank 0 and holds the way pair that the
  // installs need. The second reads way 1 of bank 0 on port 1, while port 0 reads banks 1 to 3
  // with a WR_BACK between reads. Port 0 and bank 0 then have a read or WR_BACK that could go
  // in nearly every cycle, and a RETURN slot for port 0 waits until the port and bank yield.
  task automatic misses_under_streams();
    logic [33:0] way_zero [2][$];
    logic [33:0] mixed [2][$];
    bit no_writes [2] = '{0, 0};
    bit port_writes [2] = '{1, 0};
    int tickets [$];
    longint bound;
    cache_stream_lines(way_zero[1], 0, 8, 24'h002300, 1);

    // Measure the bank's own pace
    progress("finished misses of bank 0 alone");
    return_bound = 1000000;
    return_worst = 0;
    return_count = 0;
    held_misses(0, TRANSACTION_ENTRIES, 1, 0, tickets);
    return_watch = 1;
    r_valid_percent = 100;
    wait_quiet();
    return_watch = 0;
    progress($sformatf("%0d late responses alone, the last %0d cycles after its fill data", return_count, return_worst));
    bound = return_worst + 8 * (TRANSACTION_ENTRIES - 1);

    // Ask only for progress among hits, which slow the bank's own pace
    misses_among_stream(way_zero, no_writes, 2 * bound, "RD_SHARED hits of way 0 on port 1");

    // Hold RETURN slots of port 0 and bank 0 off until they yield
    cache_stream_lines(mixed[1], 0, 8, 24'h002301, 1);
    cache_stream_lines(mixed[0], 1, 9, 24'h002300, 0);
    misses_among_stream(mixed, port_writes, bound, "hits of way 1 on port 1 and of banks 1 to 3 with WR_BACKs on port 0");
  endtask

  // EVICTs from both ports to one bank, faster than the bank writes its directory
  // Every EVICT of a held line writes its record, so the bank's lookup credits run out and the
  // top must stop at the last credit in the cycle after an issue. With paired lines, two lines
  // share each directory set, so an EVICT often meets the write of the EVICT just ahead of it.
  task automatic evict_burst(int bank, bit paired);
    logic [33:0] lines [$];
    wait_quiet();
    for (int index = 0; index < 32; index++) begin
      lines.push_back(paired ? make_line(bank, 40 + index / 2, 24'h002900 + index % 2) : make_line(bank, 40 + index, 24'h002800));
      issue_paced(OP_RD_SHARED, 5, lines[index], index % 2);
    end
    wait_quiet();
    progress($sformatf("burst of %0d EVICTs to bank %0d from both ports%s", lines.size(), bank, paired ? ", two lines a set" : ""));
    foreach (lines[index]) void'(issue(OP_EVICT, 5, lines[index], index % 2, 0));
    wait_quiet();
    snoop_union.delete();
    foreach (lines[index]) issue_paced(OP_RD_UNIQUE, 6, lines[index], index % 2);
    wait_quiet();
    foreach (lines[index])
      if (union_of(lines[index]) != '0)
        fail($sformatf("line %h was back-invalidated at %h after every holder sent EVICT", lines[index], union_of(lines[index])));
  endtask

  // Both ports full of EVICTs to one bank, of lines that no agent holds
  // No EVICT finds a record, so no lookup writes the directory and the bank must take one a
  // cycle. The window opens once the lookup credits have gone round several times.
  localparam int RATE_WARMUP_CYCLES = 88;
  localparam int RATE_WINDOW_CYCLES = 512;

  task automatic lookup_rate(int bank, output real rate);
    int sent = 0;
    int lookups_start = 0;
    int lookups;
    int stalled [2] = '{0, 0};
    wait_quiet();
    for (int step = 0; step < RATE_WARMUP_CYCLES + RATE_WINDOW_CYCLES; step++) begin
      for (int port = 0; port < 2; port++) begin
        while (queued(port) < 4) begin
          void'(issue(OP_EVICT, sent % AGENTS, make_line(bank, sent % 256, 24'h002E00 + sent / 256), port, 0));
          sent++;
        end
        if (step >= RATE_WARMUP_CYCLES && req_valid[port] && req_ready[port] !== 1'b1) stalled[port]++;
      end
      if (step == RATE_WARMUP_CYCLES) lookups_start = count_requests[bank];
      @(posedge clk);
    end
    lookups = count_requests[bank] - lookups_start;
    rate = real'(lookups) / real'(RATE_WINDOW_CYCLES);
    progress($sformatf("bank %0d: %0d lookups in %0d cycles (%0.3f a cycle), ready low in %0d and %0d cycles of ports 0 and 1",
                       bank, lookups, RATE_WINDOW_CYCLES, rate, stalled[0], stalled[1]));
    if (lookups < RATE_WINDOW_CYCLES)
      fail($sformatf("bank %0d takes %0.3f lookups a cycle with no directory write, below one", bank, rate));
    wait_quiet();
  endtask

  task automatic lookup_rates();
    real lowest = 2.0;
    progress("EVICTs of lines that no agent holds, both ports full, one bank at a time");
    for (int bank = 0; bank < 4; bank++) begin
      real rate;
      lookup_rate(bank, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE lookups_per_bank_cycle %0.3f", lowest);
  endtask

  // Read misses of one bank to different directory sets, against a memory that answers after
  // 200 cycles, so that every transaction entry waits for DRAM at once
  task automatic misses_in_flight(int bank);
    int most = 0;
    int waited = 0;
    int retries_start;
    wait_quiet();
    retries_start = count_retry[bank];
    progress($sformatf("bank %0d: three rounds of 36 read misses against a memory 200 cycles away", bank));
    dram_delay_min = 200;
    dram_delay_max = 200;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 36; index++)
        void'(issue(OP_RD_SHARED, index % AGENTS, make_line(bank, 36 * round + index, 24'h002F00), index % 2, 0));

      // Count the bank's reads between AR and the last R beat
      while (!quiet() && waited < 12000) begin
        int reads = 0;
        foreach (axi_reads[index]) reads += axi_reads[index].line[1:0] == bank[1:0];
        if (reads > most) most = reads;
        @(posedge clk);
        waited++;
      end
    end
    if (waited >= 12000) fail($sformatf("bank %0d: read misses still waiting after %0d cycles", bank, waited));
    progress($sformatf("bank %0d: at most %0d AXI reads in flight with %0d transaction entries, %0d retries", bank, most,
                       TRANSACTION_ENTRIES, count_retry[bank] - retries_start));
    $display("FIGURE misses_in_flight %0d", most);
    if (most < TRANSACTION_ENTRIES)
      fail($sformatf("bank %0d holds at most %0d misses in flight, below its %0d transaction entries", bank, most,
                     TRANSACTION_ENTRIES));
    quick_delays();
    wait_quiet();
  endtask

  // WR_BACKs into a bank whose transaction entries all wait for fill data
  // The first WR_BACK takes the entry kept for it and the others complete with RETRY until fills
  // free entries. Their write data must not land in an entry that is in use.
  task automatic writebacks_table_full(int bank);
    logic [33:0] lines [4];
    int tickets [$];
    int retries_start;
    wait_quiet();
    foreach (lines[index]) begin
      lines[index] = make_line(bank, 220 + index, 24'h002A00);
      access(OP_RD_UNIQUE, 1 + index, lines[index], index % 2);
      void'(modify_new(1 + index, lines[index]));
    end
    held_misses(bank, TRANSACTION_ENTRIES, 1, 0, tickets);
    retries_start = count_retry[bank];
    foreach (lines[index]) void'(issue(OP_WR_BACK, 1 + index, lines[index], index % 2, 0));
    clocks(60);
    progress($sformatf("bank %0d: %0d WR_BACK retries with every entry in use", bank, count_retry[bank] - retries_start));
    if (count_retry[bank] == retries_start) fail($sformatf("bank %0d retried no WR_BACK with every entry in use", bank));
    r_valid_percent = 100;
    wait_quiet();
    foreach (lines[index]) access(OP_RD_SHARED, 6, lines[index], index % 2);
  endtask

  // Dirty victims of one bank while every B response is held
  // A bank has 16 writeback credits, and a credit comes back only with a B response. Five cache
  // sets of eight dirty lines give 40 victims, so that after the first 16 the victims wait in the
  // bank's 16 victim slots, and the last installs wait for a slot. The victims are read back
  // from DRAM once B responses flow again.
  task automatic victims_without_credits(int bank);
    logic [33:0] cached [$];
    logic [33:0] evicting [$];
    int writes_start;
    int written = 0;
    int waited = 0;
    wait_quiet();
    progress($sformatf("bank %0d: dirty victims of five cache sets with every B response held", bank));

    // Lines held modified by agents 0 to 7, then pushed out of the cache by dirty lines of the
    // other directory set of the same cache set
    for (int set = 0; set < 5; set++) begin
      for (int way = 0; way < 8; way++) begin
        evicting.push_back(make_line(bank, 80 + set, 24'h002C00 + way));
        cached.push_back(make_line(bank, 208 + set, 24'h002C10 + way));
      end
    end
    foreach (evicting[index]) issue_paced(OP_RD_UNIQUE, index % 8, evicting[index], index % 2);
    wait_quiet();
    foreach (evicting[index]) void'(modify_new(index % 8, evicting[index]));
    foreach (cached[index]) issue_paced(OP_RD_UNIQUE, 8 + index % 8, cached[index], index % 2);
    wait_quiet();
    foreach (cached[index]) begin
      void'(modify_new(8 + index % 8, cached[index]));
      issue_paced(OP_WR_BACK, 8 + index % 8, cached[index], index % 2);
    end
    wait_quiet();

    // Install the held lines, each over a dirty line
    b_hold_all = 1'b1;
    writes_start = write_count;
    foreach (evicting[index]) issue_paced(OP_WR_BACK, index % 8, evicting[index], index % 2);
    while (requests.num() > 0 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    clocks(600);
    progress($sformatf("bank %0d: %0d victim writes out while B is held", bank, write_count - writes_start));
    b_hold_all = 1'b0;

    // Read the victims back from DRAM
    foreach (cached[index]) issue_paced(OP_RD_SHARED, 3, cached[index], index % 2);
    wait_quiet();
    foreach (cached[index]) written += aw_count.exists(cached[index]);
    progress($sformatf("bank %0d: %0d of %0d dirty lines written to DRAM", bank, written, cached.size()));
    if (written < cached.size())
      fail($sformatf("bank %0d: only %0d of %0d dirty lines were evicted by the installs", bank, written, cached.size()));
  endtask

  function automatic int outstanding_on(bit port);
    int count = 0;
    foreach (requests[ticket]) if (requests[ticket].port == port && requests[ticket].opcode != OP_SNP_ACK) count++;
    return count;
  endfunction

  // Take every line unique and check that exactly its holders were back-invalidated by then
  task automatic take_and_check(logic [33:0] lines [$], logic [15:0] holders [$], int first_agent, string what);
    foreach (lines[index]) begin
      logic [3:0] agent = (first_agent < 0) ? 4'((index + 1) % 16) : 4'(first_agent);
      access(OP_RD_UNIQUE, agent, lines[index], index % 2);
      if (union_of(lines[index]) != holders[index])
        fail($sformatf("%s: line %h was back-invalidated at %h, its holders are %h", what, lines[index],
                       union_of(lines[index]), holders[index]));
    end
  endtask

  // Agents that hold the line, as the bench sees them
  function automatic logic [15:0] holders_of(logic [33:0] line);
    logic [15:0] holders = '0;
    for (int agent = 0; agent < AGENTS; agent++) holders[agent] = state_of(agent[3:0], line) != ST_I;
    return holders;
  endfunction

  // Spill-engine back-invalidations of one bank that wait for their SNP_ACK
  function automatic int spill_snoops_waiting(int bank);
    int count = 0;
    for (int slot = SPILL_SLOT_BASE; slot < 64; slot++) count += snoop_busy[{bank[1:0], slot[5:0]}];
    return count;
  endfunction

  // Reads that must displace a directory victim while every spill tracker waits for a SNP_ACK
  task automatic spill_engine_full();
    int bank = 2;
    logic [33:0] lines [$];
    logic [15:0] holders [$];
    logic [33:0] cached [4];
    int tickets [$];
    int retried = 0;
    int granted = 0;
    int filler = 0;
    int waited = 0;
    progress("reads that need a victim while the spill engine is full");
    snoop_union.delete();

    // Two directory sets with sixteen holders each, so that their spill lines are full
    for (int set = 20; set < 22; set++) begin
      for (int index = 0; index < 16; index++) begin
        logic [33:0] line = make_line(bank, set, 24'h007000 + index);
        lines.push_back(line);
        access(OP_RD_SHARED, index, line, index % 2);
      end
    end

    // Four full directory sets, each with a cached line that has no record
    for (int set = 0; set < 4; set++) begin
      for (int index = 0; index < 8; index++) begin
        lines.push_back(make_line(bank, 30 + set, 24'h007100 + index));
        access(OP_RD_SHARED, index, lines[lines.size() - 1], index % 2);
      end
      cached[set] = make_line(bank, 30 + set, 24'h007180);
      lines.push_back(cached[set]);
      access(OP_RD_SHARED, 15, cached[set], 0);
      access(OP_EVICT, 15, cached[set], 0);
      lines.push_back(make_line(bank, 30 + set, 24'h007108));
      access(OP_RD_SHARED, 8, lines[lines.size() - 1], 1);
    end
    wait_quiet();

    // Evict the spill lines with every SNP_ACK held
    hold_acks = 1;
    while (spill_snoops_waiting(bank) < SPILL_TRACKERS && filler < 20) begin
      int ticket = issue(OP_RD_SHARED, 13, make_line(bank, (filler < 10 ? 20 : 21) + 128, 24'h007200 + filler), filler % 2, 0);
      filler++;
      waited = 0;
      while (waited < 400 && requests.exists(ticket) && spill_snoops_waiting(bank) < SPILL_TRACKERS) begin
        @(posedge clk);
        waited++;
      end
    end
    clocks(40);
    progress($sformatf("%0d spill-engine back-invalidations wait after %0d fills", spill_snoops_waiting(bank), filler));
    if (spill_snoops_waiting(bank) < SPILL_TRACKERS) fail("the spill engine never had every tracker waiting");

    // Reads of the cached lines, each of which needs a victim
    foreach (cached[set]) begin
      int ticket = issue(set % 2 ? OP_RD_UNIQUE : OP_RD_SHARED, 14, cached[set], set % 2, 0);
      requests[ticket].abandon_on_retry = 1'b1;
      tickets.push_back(ticket);
    end
    clocks(200);
    foreach (tickets[index]) begin
      if (requests.exists(tickets[index])) continue;
      if (response_kind_log[tickets[index]] == RSP_RETRY) retried++;
      else granted++;
    end
    progress($sformatf("%0d reads retried and %0d granted while %0d spill trackers waited", retried, granted,
                       spill_snoops_waiting(bank)));
    if (retried == 0) fail("no read that needs a victim was retried while the spill engine was full");
    hold_acks = 0;
    release_acks(0);
    wait_quiet();

    // Every true holder is back-invalidated by a later RD_UNIQUE
    snoop_union.delete();
    foreach (lines[index]) holders.push_back(holders_of(lines[index]) & ~16'h1000);
    take_and_check(lines, holders, 12, "spill engine full");
  endtask

  // Directory spill, refetch, full spill lines, false summary matches and spill-line evictions
  task automatic test_spill();
    logic [33:0] lines [$];
    logic [15:0] holders [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [33:0] alias_line;
    int spill_start;
    int bank;
    start();
    quick_delays();

    // Spill and refetch in one directory set
    progress("spill and refetch");
    bank = 1;
    for (int index = 0; index < 9; index++) begin
      lines.push_back(make_line(bank, 40, 24'h003000 + index));
      holders.push_back(16'h1 << index | 16'h0200);
      access(OP_RD_SHARED, index, lines[index], index % 2);
    end
    read_counter(bank, CNT_SPILL, count_after);
    if (count_after == 0) fail("no spill after nine records in one directory set");
    snoop_union.delete();
    foreach (lines[index]) access(OP_RD_SHARED, 9, lines[index], 1);
    take_and_check(lines, holders, 10, "spill and refetch");

    // A full spill line makes room by back-invalidating a spilled record
    progress("full spill line");
    lines.delete();
    holders.delete();
    snoop_union.delete();
    spill_start = spill_snoops;
    for (int index = 0; index < 17; index++) begin
      lines.push_back(make_line(bank, 41, 24'h003100 + index));
      holders.push_back(16'h1 << (index % 16));
      access(OP_RD_SHARED, index % 16, lines[index], index % 2);
    end
    if (spill_snoops == spill_start) fail("seventeen records in one set caused no spill-engine back-invalidation");
    take_and_check(lines, holders, -1, "full spill line");

    // False summary match
    progress("spill-summary false match");
    lines.delete();
    holders.delete();
    snoop_union.delete();
    for (int index = 1; index <= 9; index++) begin
      lines.push_back(make_line(bank, 42, (index << 14) | 14'h0155));
      holders.push_back(16'h1 << (index - 1));
      access(OP_RD_SHARED, index - 1, lines[index - 1], 0);
    end
    alias_line = make_line(bank, 42, (10 << 14) | 14'h0155);
    read_counter(bank, CNT_REFETCH, count_before);
    access(OP_RD_SHARED, 9, alias_line, 1);
    read_counter(bank, CNT_REFETCH, count_after);
    if (count_after == count_before) fail("a partial-tag match of a missing line caused no refetch");
    if (union_of(alias_line) != 0) fail("the falsely matching read back-invalidated agents");
    access(OP_RD_UNIQUE, 10, alias_line, 0);
    if (union_of(alias_line) != 16'h0200) fail($sformatf("the falsely matching line was back-invalidated at %h, expected 0200",
                                                       union_of(alias_line)));
    take_and_check(lines, holders, 11, "false match");

    // Spill-line evictions with the table full
    progress("spill-line evictions with the table full");
    bank = 3;
    lines.delete();
    holders.delete();
    snoop_union.delete();
    for (int set = 0; set < 12; set++) begin
      for (int index = 0; index < 9; index++) begin
        lines.push_back(make_line(bank, 100 + set, 24'h004000 + index));
        holders.push_back(16'h1 << index);
        issue_paced(OP_RD_SHARED, index, lines[lines.size() - 1], index % 2);
      end
    end
    wait_quiet();
    spill_start = spill_snoops;
    hold_acks = 1;
    for (int set = 0; set < 12; set++) begin
      for (int index = 0; index < 10; index++) void'(issue(OP_RD_SHARED, 12, make_line(bank, 228 + set, 24'h005000 + index), index % 2, 0));
    end
    clocks(3000);
    progress($sformatf("%0d spill-engine back-invalidations held", spill_snoops - spill_start));
    if (spill_snoops == spill_start) fail("fills into sets with spill lines caused no spill-line eviction");
    hold_acks = 0;
    release_acks(0);
    wait_quiet();
    take_and_check(lines, holders, 13, "spill-line eviction");
    spill_engine_full();
    check_port_counters();
    spill_races("");
  endtask

  // Random traffic with counter checks
  task automatic test_random(bit dense);
    logic [31:0] frozen [4];
    logic [31:0] value;
    int snapshot;
    int snapshot_low;
    start();
    check_register_access();
    random_delays();
    modify_percent = 40;
    if (dense) dense_pool();
    else begin
      spread_pool(96);
      add_alias_lines(0, 33, 10);
      for (int index = 0; index < 18; index++) pool.push_back(make_line(3, 70, 24'h000700 + index));
    end
    clear_counters();
    progress($sformatf("random traffic over %0d lines", pool.size()));
    random_traffic(4000, 40);
    wait_quiet();
    check_port_counters();

    // Counters hold while disabled
    progress("counters disabled");
    apb_write_ok(REG_CONTROL, 32'h0);
    for (int bank = 0; bank < 4; bank++) read_counter(bank, CNT_LOOKUP, frozen[bank]);
    random_traffic(600, 40);
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      read_counter(bank, CNT_LOOKUP, value);
      if (value != frozen[bank]) fail($sformatf("bank %0d lookups moved from %0d to %0d while disabled", bank, frozen[bank], value));
    end
    clear_counters();

    // Snapshot while traffic runs
    progress("counter snapshot under traffic");
    fork
      random_traffic(2500, 40);
      begin
        clocks(600);
        snapshot_low = count_requests[1];
        snapshot = apb_post(1'b0, counter_address(1, CNT_LOOKUP), '0);
        apb_wait(snapshot);
        if (apb_accesses[snapshot].rdata < snapshot_low || apb_accesses[snapshot].rdata > count_requests[1])
          fail($sformatf("lookup snapshot %0d is outside %0d to %0d", apb_accesses[snapshot].rdata, snapshot_low,
                         count_requests[1]));
      end
    join
    wait_quiet();
    check_port_counters();
  endtask

  // Directory errors
  // Stored records are read and corrupted through the backdoor of the macro models.
  typedef struct {
    bit found;
    string macro;
    logic [7:0] address;
    int offset;
    int position;
    logic [63:0] value;
    int line_index;
  } record_place_t;

  function automatic string directory_macro(int bank, int way);
    return $sformatf("u_bank%0d.u_directory.g_macro[%0d].u_sram.u_macro", bank, way / 2);
  endfunction

  function automatic string data_macro(int bank, int way, bit high);
    if (high) return $sformatf("u_bank%0d.u_data.g_pair[%0d].u_high.u_macro", bank, way);
    return $sformatf("u_bank%0d.u_data.g_pair[%0d].u_low.u_macro", bank, way);
  endfunction

  task automatic peek_word(string macro, logic [7:0] address, output logic [127:0] word);
    int unsigned number;
    fakeram_256x128_backdoor::peek(macro, address);
    number = fakeram_256x128_backdoor::peeks;
    for (int waited = 0; waited < 4 && fakeram_256x128_backdoor::peeks_answered != number; waited++) @(posedge clk);
    if (fakeram_256x128_backdoor::peeks_answered != number) fail($sformatf("no macro model answers as %s", macro));
    word = fakeram_256x128_backdoor::peek_word;
  endtask

  function automatic bit record_of(logic [63:0] record, logic [33:0] line);
    return record[RECORD_TAG_LSB +: DIR_TAG_BITS] === line[33:10] && record[RECORD_STATE_LSB +: 2] !== STATE_INVALID;
  endfunction

  // Find the record of a line among the eight of its directory set
  task automatic find_record(int bank, logic [33:0] line, output record_place_t place);
    logic [127:0] word;
    place.found = 0;
    for (int way = 0; way < 8; way++) begin
      peek_word(directory_macro(bank, way), line[9:2], word);
      if (record_of(word[64 * (way % 2) +: 64], line)) begin
        place.found = 1;
        place.macro = directory_macro(bank, way);
        place.address = line[9:2];
        place.offset = 64 * (way % 2);
        place.position = way;
        place.value = word[64 * (way % 2) +: 64];
        place.line_index = 0;
      end
    end
    if (!place.found) fail($sformatf("bank %0d holds no record of line %h in directory set %0d", bank, line, line[9:2]));
  endtask

  // Find the spilled records of the lines in the spill line of their directory set
  task automatic find_spilled(int bank, logic [33:0] lines [$], output record_place_t places [$]);
    logic [7:0] set = lines[0][9:2];
    logic [127:0] word;
    record_place_t place;
    places.delete();
    for (int way = 0; way < 8; way++) begin
      for (int slot = 0; slot < 8; slot += 2) begin
        peek_word(data_macro(bank, way, slot[1]), {set[6:0], slot[2]}, word);
        for (int half = 0; half < 2; half++) begin
          foreach (lines[index]) begin
            if (record_of(word[64 * half +: 64], lines[index])) begin
              place.found = 1;
              place.macro = data_macro(bank, way, slot[1]);
              place.address = {set[6:0], slot[2]};
              place.offset = 64 * half;
              place.position = slot + half;
              place.value = word[64 * half +: 64];
              place.line_index = index;
              places.push_back(place);
            end
          end
        end
      end
    end
    places.sort() with (item.position);
    if (places.size() == 0) fail($sformatf("bank %0d holds no spilled record of directory set %0d", bank, set));
  endtask

  // Invert record bits and check that the stored word changed by exactly them
  task automatic flip_record(record_place_t place, int bits [$]);
    logic [127:0] mask = '0;
    logic [127:0] stored;
    logic [127:0] flipped;
    foreach (bits[index]) mask[place.offset + bits[index]] = 1'b1;
    peek_word(place.macro, place.address, stored);
    fakeram_256x128_backdoor::flip(place.macro, place.address, mask);
    clocks(2);
    peek_word(place.macro, place.address, flipped);
    if (flipped !== (stored ^ mask)) fail($sformatf("the backdoor of %s did not invert %h at word %0d", place.macro, mask, place.address));
  endtask

  function automatic logic [31:0] log_value(bit uncorrectable, int bank, logic [7:0] set, int position);
    return {1'b1, uncorrectable, 16'd0, 2'(bank), 1'b0, set, 3'(position)};
  endfunction

  task automatic expect_log(logic [31:0] value, string what);
    apb_expect(REG_ECC_LOG, 32'hC000_37FF, value, $sformatf("ECC_LOG after %s", what));
  endtask

  task automatic clear_log();
    apb_write_ok(REG_ECC_CLEAR, 32'h0);
    apb_expect(REG_ECC_LOG, 32'hFFFF_FFFF, 32'h0, "ECC_LOG after ECC_CLEAR");
  endtask

  // Read a line and check the agents that its record made the cluster back-invalidate
  task automatic read_expecting(logic [3:0] agent, logic [33:0] line, logic [15:0] targets, string what);
    snoop_union.delete();
    access(OP_RD_SHARED, agent, line, agent[0]);
    if (union_of(line) != targets)
      fail($sformatf("%s: a read of line %h by agent %0d back-invalidated %h, expected %h", what, line, agent,
                     union_of(line), targets));
  endtask

  // Fill a directory set until records spill
  task automatic spill_records(int bank, int set, int tag, int count, inout logic [33:0] lines [$],
                               inout logic [15:0] holders [$]);
    for (int index = 0; index < count; index++) begin
      lines.push_back(make_line(bank, set, tag + index));
      holders.push_back(16'h1 << index);
      access(OP_RD_SHARED, index, lines[index], index % 2);
    end
    wait_quiet();
    clocks(40);
  endtask

  task automatic directory_errors();
    logic [33:0] lines [$];
    logic [15:0] holders [$];
    record_place_t place;
    record_place_t other;
    record_place_t places [$];
    logic [63:0] original;
    logic [31:0] first_log;
    int corrected = 0;
    int fills;
    progress("directory errors");
    clk_reset(RESET_CLK_CYCLES);
    dram.delete();
    wait_ready();
    clear_counters();

    // A single error is corrected, counted, logged and written back with the next write of the set
    progress("single error in a directory record");
    lines = '{make_line(0, 60, 24'h009000), make_line(0, 60, 24'h009001)};
    holders = '{16'h000A, 16'h0014};
    access(OP_RD_SHARED, 1, lines[0], 0);
    access(OP_RD_SHARED, 2, lines[1], 1);
    wait_quiet();
    find_record(0, lines[1], place);
    original = place.value;
    flip_record(place, '{RECORD_PRESENCE_LSB + 7});
    read_expecting(3, lines[0], 16'h0, "single error");
    corrected++;
    check_counter(0, CNT_CORRECTED, corrected, "corrected error");
    first_log = log_value(0, 0, 60, place.position);
    expect_log(first_log, "a single error");
    clocks(16);
    find_record(0, lines[1], other);
    if (other.value !== original)
      fail($sformatf("the record of line %h reads %h after the next write of its set, expected %h", lines[1], other.value,
                     original));
    read_expecting(4, lines[1], 16'h0, "single error written back");
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after the write-back");
    snoop_union.delete();
    take_and_check(lines, holders, 5, "single error");

    // Two corrected records in one read count once, and the log keeps the first error
    progress("two single errors in one read");
    lines = '{make_line(0, 61, 24'h009100), make_line(0, 61, 24'h009101), make_line(0, 61, 24'h009102)};
    holders = '{16'h0002, 16'h0014, 16'h0008};
    foreach (lines[index]) access(OP_RD_SHARED, index + 1, lines[index], index % 2);
    wait_quiet();
    find_record(0, lines[0], place);
    flip_record(place, '{RECORD_TAG_LSB + 3});
    find_record(0, lines[2], place);
    flip_record(place, '{RECORD_CHECK_LSB + 2});
    read_expecting(4, lines[1], 16'h0, "two single errors");
    corrected++;
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after two in one read");
    expect_log(first_log, "a second error");
    clear_log();
    snoop_union.delete();
    take_and_check(lines, holders, 5, "two single errors");

    // A double error makes the next request back-invalidate every other agent
    progress("double error in a directory record");
    lines = '{make_line(0, 62, 24'h009200), make_line(0, 62, 24'h009201)};
    holders = '{16'h0002, 16'h0008};
    access(OP_RD_SHARED, 1, lines[0], 0);
    access(OP_RD_SHARED, 2, lines[1], 1);
    wait_quiet();
    find_record(0, lines[1], place);
    flip_record(place, '{RECORD_PRESENCE_LSB + 8, RECORD_PRESENCE_LSB + 9});
    ever_held[lines[1]] = 16'hFFFF;
    read_expecting(3, lines[1], 16'hFFF7, "double error");
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after a double error");
    expect_log(log_value(1, 0, 62, place.position), "a double error");
    clear_log();
    snoop_union.delete();
    take_and_check(lines, holders, 4, "double error");

    // A spilled record is corrected when it is refetched
    progress("single error in a spilled record");
    lines.delete();
    holders.delete();
    spill_records(0, 63, 24'h009300, 9, lines, holders);
    find_spilled(0, lines, places);
    place = places[0];
    flip_record(place, '{RECORD_PRESENCE_LSB + 12});
    read_expecting(9, lines[place.line_index], 16'h0, "spilled single error");
    corrected++;
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after a refetch");
    expect_log(log_value(0, 0, 63, place.position), "a spilled single error");
    clear_log();
    holders[place.line_index] |= 16'h0200;
    snoop_union.delete();
    take_and_check(lines, holders, 10, "spilled single error");

    // A spilled double error makes the refetching request back-invalidate every other agent
    progress("double error in a spilled record");
    lines.delete();
    holders.delete();
    spill_records(0, 64, 24'h009400, 9, lines, holders);
    find_spilled(0, lines, places);
    place = places[0];
    flip_record(place, '{RECORD_PRESENCE_LSB + 12, RECORD_PRESENCE_LSB + 13});
    ever_held[lines[place.line_index]] = 16'hFFFF;
    read_expecting(9, lines[place.line_index], 16'hFDFF, "spilled double error");
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after a spilled double error");
    expect_log(log_value(1, 0, 64, place.position), "a spilled double error");
    clear_log();
    holders[place.line_index] = 16'h0200;
    snoop_union.delete();
    take_and_check(lines, holders, 10, "spilled double error");

    // The same in bank 1, whose sequencer decodes the spilled record
    progress("double error in a spilled record of bank 1");
    lines.delete();
    holders.delete();
    spill_records(1, 64, 24'h009480, 9, lines, holders);
    find_spilled(1, lines, places);
    place = places[0];
    flip_record(place, '{RECORD_PRESENCE_LSB + 12, RECORD_PRESENCE_LSB + 13});
    ever_held[lines[place.line_index]] = 16'hFFFF;
    read_expecting(9, lines[place.line_index], 16'hFDFF, "spilled double error in bank 1");
    check_counter(1, CNT_CORRECTED, 0, "corrected error after a spilled double error");
    expect_log(log_value(1, 1, 64, place.position), "a spilled double error in bank 1");
    clear_log();
    holders[place.line_index] = 16'h0200;
    snoop_union.delete();
    take_and_check(lines, holders, 10, "spilled double error in bank 1");

    // A double error in way 7 of a full set, which has a checker of its own
    progress("double error in way 7");
    lines.delete();
    holders.delete();
    spill_records(0, 80, 24'h009500, 8, lines, holders);
    find_record(0, lines[7], place);
    if (place.position != 7) fail($sformatf("the eighth record of directory set 80 sits in way %0d", place.position));
    flip_record(place, '{RECORD_PRESENCE_LSB + 12, RECORD_PRESENCE_LSB + 13});
    ever_held[lines[7]] = 16'hFFFF;
    read_expecting(9, lines[7], 16'hFDFF, "double error in way 7");
    check_counter(0, CNT_CORRECTED, corrected, "corrected error after a double error in way 7");
    expect_log(log_value(1, 0, 80, place.position), "a double error in way 7");
    clear_log();
    holders[7] = 16'h0200;
    snoop_union.delete();
    take_and_check(lines, holders, 10, "double error in way 7");

    // An evicted spill line corrects one record and takes the other as held by every agent
    progress("single and double error in an evicted spill line");
    lines.delete();
    holders.delete();
    spill_records(0, 65, 24'h009600, 10, lines, holders);
    find_spilled(0, lines, places);
    if (places.size() != 2) begin
      fail($sformatf("ten records of directory set 65 left %0d in its spill line, expected 2", places.size()));
    end else begin
      place = places[0];
      other = places[1];
      flip_record(place, '{RECORD_PRESENCE_LSB + 12});
      flip_record(other, '{RECORD_PRESENCE_LSB + 12, RECORD_PRESENCE_LSB + 13});
      ever_held[lines[other.line_index]] = 16'hFFFF;
      snoop_union.delete();
      fills = 0;
      while (fills < 16 && union_of(lines[other.line_index]) == '0) begin
        access(OP_RD_SHARED, 14, make_line(0, 193, 24'h009680 + fills), fills % 2);
        access(OP_EVICT, 14, make_line(0, 193, 24'h009680 + fills), fills % 2);
        fills++;
      end
      wait_quiet();
      progress($sformatf("spill line of directory set 65 evicted after %0d fills, slots %0d and %0d in error", fills,
                         place.position, other.position));
      if (union_of(lines[place.line_index]) != holders[place.line_index])
        fail($sformatf("spill-line eviction: line %h with a single error was back-invalidated at %h, its holders are %h",
                       lines[place.line_index], union_of(lines[place.line_index]), holders[place.line_index]));
      if (union_of(lines[other.line_index]) != 16'hFFFF)
        fail($sformatf("spill-line eviction: line %h with a double error was back-invalidated at %h, expected ffff",
                       lines[other.line_index], union_of(lines[other.line_index])));
      corrected++;
      check_counter(0, CNT_CORRECTED, corrected, "corrected error after a spill-line eviction");
      expect_log(log_value(0, 0, 65, place.position), "errors in an evicted spill line");
      clear_log();
      holders[place.line_index] = '0;
      holders[other.line_index] = '0;
      snoop_union.delete();
      take_and_check(lines, holders, 10, "evicted spill line");
    end

    // The log names the bank and the lowest record in error
    progress("single errors in bank 3");
    lines = '{make_line(3, 70, 24'h009500), make_line(3, 70, 24'h009501), make_line(3, 70, 24'h009502)};
    foreach (lines[index]) access(OP_RD_SHARED, index + 1, lines[index], index % 2);
    wait_quiet();
    find_record(3, lines[2], place);
    flip_record(place, '{RECORD_SUMMARY_TAG_LSB + 1});
    find_record(3, lines[1], other);
    flip_record(other, '{RECORD_STATE_LSB});
    read_expecting(4, lines[0], 16'h0, "bank 3");
    check_counter(3, CNT_CORRECTED, 1, "corrected error");
    check_counter(0, CNT_CORRECTED, corrected, "corrected error of bank 0 after errors in bank 3");
    expect_log(log_value(0, 3, 70, (place.position < other.position) ? place.position : other.position), "errors in bank 3");
    clear_log();
    wait_quiet();
  endtask

  task automatic test_cases();
    string only;
    if ($value$plusargs("case=%s", only)) begin
      if (only == "directory_errors") directory_errors();
      else run_case(only);
    end else begin
      foreach (case_files[index]) run_case(case_files[index]);
      directory_errors();
    end
    progress($sformatf("%0d case checks", case_checks));
  endtask

  // First request after a reset, presented in the first cycle after rst_n rises
  task automatic first_access_after_reset(logic [33:0] line);
    int ticket = issue(OP_RD_SHARED, 2, line, 1, 0);
    requests[ticket].allowed = ALLOW_DATA;
    wait_ready();
    wait_ticket(ticket);
    apb_expect(REG_STATUS, 32'hF, 32'hF, "STATUS after clearing");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_clk();
    int apb_number;
    start();
    random_delays();
    modify_percent = 50;
    spread_pool(48);
    for (int round = 0; round < 4; round++) begin
      int length = (round % 2 == 0) ? RESET_CLK_CYCLES : RESET_CLK_CYCLES + 1 + roll(40);
      logic [33:0] line = pool[roll(pool.size())];
      apb_write_ok(REG_CONTROL, 32'h0);
      random_traffic(500 + roll(500), 50);
      progress($sformatf("rst_n for %0d cycles with %0d requests in flight", length, requests.num()));
      apb_number = apb_post(1'b0, REG_ID, '0);
      clk_reset(length);
      first_access_after_reset(line);
      apb_wait(apb_number);
      if (apb_accesses[apb_number].dropped || apb_accesses[apb_number].rdata !== ID_VALUE)
        fail("APB read across rst_n did not return ID");
      apb_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after rst_n");
      random_traffic(400, 40);
      wait_quiet();
      check_port_counters();
    end
  endtask

  // apb_presetn alone in mid-traffic
  task automatic apb_reset_rounds(int rounds, bit writes);
    logic [31:0] control = 32'h1;
    for (int round = 0; round < rounds; round++) begin
      int number;
      int first;
      bit write = writes && round % 2;
      logic [31:0] written = (control == 32'h1) ? 32'h0 : 32'h1;
      logic [31:0] value;
      bit slverr;
      number = write ? apb_post(1'b1, REG_CONTROL, written) : apb_post(1'b0, counter_address(round % 4, CNT_LOOKUP), '0);
      repeat (1 + roll(6)) @(posedge apb_pclk);
      apb_reset(RESET_PCLK_CYCLES + (round % 3 == 2 ? roll(4) : 0));
      first = apb_post(1'b0, REG_ID, '0);
      apb_wait(first);
      if (apb_accesses[first].dropped || apb_accesses[first].slverr || apb_accesses[first].rdata !== ID_VALUE)
        fail($sformatf("first APB access after apb_presetn read %h", apb_accesses[first].rdata));
      apb_read(REG_CONTROL, value, slverr);
      if (slverr) fail("CONTROL read after apb_presetn has slverr");
      if (write && !apb_accesses[number].dropped) control = written;
      if (write && apb_accesses[number].dropped) begin
        if ((value & 32'h1) != (control & 32'h1) && (value & 32'h1) != (written & 32'h1))
          fail($sformatf("CONTROL reads %h after a dropped write", value));
        control = value & 32'h1;
      end else if ((value & 32'h1) != (control & 32'h1)) begin
        fail($sformatf("CONTROL reads %h, expected %h", value, control));
      end
    end
    apb_write_ok(REG_CONTROL, 32'h1);
  endtask

  task automatic test_reset_apb();
    start();
    random_delays();
    modify_percent = 40;
    spread_pool(48);
    clear_counters();
    progress("apb_presetn pulses under traffic, with CONTROL writes");
    fork
      random_traffic(5000, 40);
      apb_reset_rounds(12, 1'b1);
    join
    wait_quiet();

    // Counters keep counting through APB resets
    progress("apb_presetn pulses under traffic, counters checked");
    clear_counters();
    fork
      random_traffic(3000, 40);
      apb_reset_rounds(6, 1'b0);
    join
    wait_quiet();
    check_port_counters();
  endtask

  // Both resets at their minimum lengths, alone and together
  task automatic test_reset_min();
    start();
    quick_delays();
    modify_percent = 50;
    spread_pool(32);
    for (int round = 0; round < 6; round++) begin
      int first;
      logic [33:0] line = pool[roll(pool.size())];
      random_traffic(300 + roll(300), 50);
      progress($sformatf("reset round %0d", round));
      case (round % 3)
        0: fork
          clk_reset(RESET_CLK_CYCLES);
          apb_reset(RESET_PCLK_CYCLES);
        join
        1: clk_reset(RESET_CLK_CYCLES);
        default: begin
          apb_reset(RESET_PCLK_CYCLES);
          clocks(roll(20));
          clk_reset(RESET_CLK_CYCLES);
        end
      endcase
      first = apb_post(1'b0, REG_ID, '0);
      first_access_after_reset(line);
      apb_wait(first);
      if (apb_accesses[first].dropped || apb_accesses[first].rdata !== ID_VALUE) fail("first APB access after reset failed");
      check_reset_registers();
      wait_quiet();
      check_port_counters();
    end
  endtask

  // A reset in each cycle of an APB-to-clk handshake
  task automatic test_reset_handshake();
    int number;
    longint begin_cycle;
    int length;
    start();
    quick_delays();

    // Measure one undisturbed access in clk cycles
    number = apb_post(1'b0, REG_ID, '0);
    while (apb_current != number) @(posedge clk);
    begin_cycle = cycle;
    apb_wait(number);
    @(posedge clk);
    length = cycle - begin_cycle;
    progress($sformatf("APB access takes %0d clk cycles, %0d APB cycles from its access phase", length,
                       apb_accesses[number].pclk_cycles));

    // apb_presetn in each APB cycle of an access
    progress("apb_presetn in each APB cycle");
    for (int offset = 0; offset <= apb_accesses[number].pclk_cycles + 1; offset++) begin
      int access_number;
      int first;
      logic [31:0] value;
      bit slverr;
      access_number = (offset % 2) ? apb_post(1'b1, REG_CONTROL, 32'h0) : apb_post(1'b0, counter_address(2, CNT_LOOKUP), '0);
      while (apb_current != access_number) @(posedge apb_pclk);
      repeat (offset) @(posedge apb_pclk);
      apb_reset(RESET_PCLK_CYCLES);
      first = apb_post(1'b0, REG_ID, '0);
      apb_wait(first);
      if (apb_accesses[first].dropped || apb_accesses[first].rdata !== ID_VALUE)
        fail($sformatf("offset %0d: first access after apb_presetn read %h", offset, apb_accesses[first].rdata));
      apb_read(REG_CONTROL, value, slverr);
      if (slverr) fail($sformatf("offset %0d: CONTROL read has slverr", offset));
      if (!(offset % 2) && (value & 32'h1) != 32'h1) fail($sformatf("offset %0d: CONTROL changed by a read", offset));
      if ((offset % 2) && !apb_accesses[access_number].dropped && (value & 32'h1) != 32'h0)
        fail($sformatf("offset %0d: completed write of CONTROL not applied", offset));
      apb_write_ok(REG_CONTROL, 32'h1);
    end

    // rst_n in each clk cycle of an access
    progress("rst_n in each clk cycle");
    for (int offset = 0; offset <= length + 2; offset++) begin
      int access_number;
      bit write = offset % 2;
      bit finished_before;
      logic [31:0] value;
      bit slverr;
      access_number = write ? apb_post(1'b1, REG_CONTROL, 32'h0) : apb_post(1'b0, REG_ID, '0);
      while (apb_current != access_number) @(posedge clk);
      repeat (offset) @(posedge clk);
      clk_reset(RESET_CLK_CYCLES);
      finished_before = apb_accesses[access_number].done;
      wait_reset_done();
      apb_wait(access_number);
      if (apb_accesses[access_number].dropped) fail($sformatf("offset %0d: access dropped by rst_n", offset));
      if (!write && apb_accesses[access_number].rdata !== ID_VALUE)
        fail($sformatf("offset %0d: ID read across rst_n returned %h", offset, apb_accesses[access_number].rdata));
      if (write) begin
        apb_read(REG_CONTROL, value, slverr);
        if (slverr) fail($sformatf("offset %0d: CONTROL read after rst_n has slverr", offset));
        if (!finished_before && (value & 32'h1) != 32'h0)
          fail($sformatf("offset %0d: write in flight at rst_n was not applied again (CONTROL %h)", offset, value));
        if (finished_before && (value & 32'h1) != 32'h1)
          fail($sformatf("offset %0d: CONTROL %h did not reset", offset, value));
      end
    end
    wait_ready();
    check_reset_registers();
    spread_pool(16);
    random_traffic(300, 40);
    wait_quiet();
    check_port_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "same_line": test_same_line();
      "crossing": test_crossing();
      "table_full": test_table_full();
      "spill": test_spill();
      "random": test_random(1'b0);
      "random_dense": test_random(1'b1);
      "cases": test_cases();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "reset_handshake": test_reset_handshake();
      "evict_burst": begin
        start();
        quick_delays();
        stacked_evicts(0, 30, 8);
        stacked_evict_pairs(0, 29);
      end
      "assign_race", "displaced_writeback", "victim_pending", "alias_writeback", "refetch_eviction": begin
        start();
        spill_races(test_name);
      end
      "entry_claim": test_entry_claim();
      "size_slots": test_size_slots();
      "replay_starve": begin
        start();
        replay_starve();
      end
      "replay_order": begin
        start();
        replay_order();
      end
      "repair_evict": begin
        start();
        repair_evict();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
