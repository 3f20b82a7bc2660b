// Transaction entry claims

  // DRAM reads that wait until released
  localparam int FILL_HELD_CYCLES = 1000000000;

  function automatic void hold_fills();
    dram_delay_min = FILL_HELD_CYCLES;
    dram_delay_max = FILL_HELD_CYCLES;
  endfunction

  function automatic int fills_waiting(int bank);
    int count = 0;
    foreach (axi_reads[index]) count += axi_reads[index].id[7:6] == bank[1:0];
    return count;
  endfunction

  // Release the held reads of one entry, or of all with a negative entry
  function automatic void release_fills(int bank, int entry);
    foreach (axi_reads[index]) begin
      if (axi_reads[index].id[7:6] == bank[1:0] && (entry < 0 || axi_reads[index].id[5:0] == entry[5:0]))
        axi_reads[index].ready_cycle = cycle;
    end
  endfunction

  task automatic wait_tickets(int tickets [$], int limit, string what, output bit done);
    int left = tickets.size();
    for (int waited = 0; left > 0 && waited < limit; waited++) begin
      @(posedge clk);
      left = 0;
      foreach (tickets[index]) left += requests.exists(tickets[index]);
    end
    done = left == 0;
    if (!done) begin
      foreach (tickets[index]) begin
        if (requests.exists(tickets[index]))
          fail($sformatf("%s: opcode %0d agent %0d line %h id %0d on port %0d has no response after %0d cycles", what,
                         requests[tickets[index]].opcode, requests[tickets[index]].agent, requests[tickets[index]].line,
                         requests[tickets[index]].id, requests[tickets[index]].port, limit));
      end
      drop_stuck();
    end
  endtask

  // Read and WR_BACK claiming the last free entry in one cycle
  // Every read entry but one waits for DRAM and a first WR_BACK holds the WR_BACK entry while
  // it installs, so a read and a second WR_BACK both look for the one free entry. A read sent
  // two cycles after the second WR_BACK, on the other port, is at S3 when the WR_BACK enters S0.
  localparam int CLAIM_WRITEBACK_LEAD = 8;
  localparam int CLAIM_READ_DELAY = 2;
  localparam int CLAIM_BOUND = 1000;

  task automatic entry_claim_case(int bank, int free_entry, int delay, bit shared_first);
    logic [33:0] first_line;
    logic [33:0] second_line;
    logic [33:0] read_line;
    int misses [$];
    int pair [$];
    int freed = -1;
    int read;
    int second;
    bit done;
    wait_quiet();

    // Lines of both WR_BACKs held modified, and the read's line cached shared where asked
    first_line = fresh_line(bank);
    second_line = fresh_line(bank);
    read_line = fresh_line(bank);
    access(OP_RD_UNIQUE, 2, first_line, 1);
    access(OP_RD_UNIQUE, 1, second_line, 1);
    if (shared_first) access(OP_RD_SHARED, 3, read_line, 0);
    void'(modify_new(2, first_line));
    void'(modify_new(1, second_line));
    wait_quiet();

    // Every read entry waits for DRAM, then one is freed
    hold_fills();
    for (int index = 0; index < TRANSACTION_ENTRIES; index++)
      misses.push_back(issue(OP_RD_SHARED, 4 + index % 8, fresh_line(bank), index % 2, 0));
    for (int waited = 0; waited < 2000 && fills_waiting(bank) < TRANSACTION_ENTRIES; waited++) @(posedge clk);
    if (fills_waiting(bank) < TRANSACTION_ENTRIES) begin
      fail($sformatf("bank %0d: %0d of %0d misses reached DRAM", bank, fills_waiting(bank), TRANSACTION_ENTRIES));
      drop_stuck();
      quick_delays();
      return;
    end
    foreach (axi_reads[index]) begin
      if (axi_reads[index].id == {bank[1:0], free_entry[5:0]}) begin
        foreach (misses[ticket]) if (requests.exists(misses[ticket]) && requests[misses[ticket]].line == axi_reads[index].line) freed = misses[ticket];
      end
    end
    release_fills(bank, free_entry);
    wait_tickets('{freed}, CLAIM_BOUND, "freed entry", done);
    if (!done) return;
    clocks(8);

    // First WR_BACK, then the read and the second WR_BACK
    void'(issue(OP_WR_BACK, 2, first_line, 1, 0));
    second = issue(OP_WR_BACK, 1, second_line, 1, CLAIM_WRITEBACK_LEAD);
    read = issue(OP_RD_UNIQUE, 12, read_line, 0, CLAIM_WRITEBACK_LEAD + delay);
    pair = '{read, second};
    clocks(40);
    release_fills(bank, -1);
    quick_delays();
    misses.push_back(read);
    misses.push_back(second);
    wait_tickets(misses, CLAIM_BOUND, $sformatf("bank %0d, entry %0d free, read %0d cycles after the WR_BACK", bank,
                                                 free_entry, delay), done);
    if (!done) return;
    progress($sformatf("bank %0d, entry %0d free, read %0d cycles after the WR_BACK: responses %0d and %0d", bank,
                       free_entry, delay, response_kind_log[read], response_kind_log[second]));

    // Read back both written lines and take the read's line from its holder
    access(OP_RD_SHARED, 5, first_line, 0);
    access(OP_RD_SHARED, 6, second_line, 1);
    access(OP_RD_UNIQUE, 7, read_line, 0);
    wait_quiet();
  endtask

  // Every offset within six cycles of the race in bank 2, then the race itself with other
  // free entries and in bank 1
  task automatic test_entry_claim();
    int entries [3] = '{3, 0, TRANSACTION_ENTRIES - 1};
    start();
    quick_delays();
    progress($sformatf("read and WR_BACK claims of the last free entry, %0d transaction entries", TRANSACTION_ENTRIES));
    for (int delay = CLAIM_READ_DELAY - 6; delay <= CLAIM_READ_DELAY + 6; delay++)
      entry_claim_case(2, 3, delay, delay % 2 == 0);
    foreach (entries[index]) begin
      if (index > 0) entry_claim_case(2, entries[index], CLAIM_READ_DELAY, index % 2 == 0);
      entry_claim_case(1, entries[index], CLAIM_READ_DELAY, index % 2 == 1);
    end
  endtask

  // Fill-buffer slots of every size
  // Write data, fills, victims and tracker data each need slots of their own. The run checks
  // every AXI write against the values its line has had, and every DATA by the scoreboard.
  bit write_watch = 1'b0;
  logic [31:0] line_versions [logic [33:0]][$];
  logic [33:0] watched_addresses [$];
  logic [255:0] watched_beats [$];
  int watched_writes = 0;

  function automatic void write_line(logic [3:0] agent, logic [33:0] line);
    line_versions[line].push_back(modify_new(agent, line));
  endfunction

  function automatic bit known_value(logic [33:0] line, logic [511:0] data);
    if (data == pattern_line(line, 32'd0)) return 1'b1;
    if (line_versions.exists(line)) begin
      foreach (line_versions[line][index]) if (data == pattern_line(line, line_versions[line][index])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pair AW and W as the DRAM model does
  always @(posedge clk) begin
    if (!rst_n || !write_watch) begin
      watched_addresses.delete();
      watched_beats.delete();
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready) watched_addresses.push_back(axi_awaddr[39:6]);
      if (axi_wvalid === 1'b1 && axi_wready) watched_beats.push_back(axi_wdata);
      while (watched_addresses.size() > 0 && watched_beats.size() >= 2) begin
        logic [33:0] line;
        logic [511:0] data;
        line = watched_addresses.pop_front();
        data[255:0] = watched_beats.pop_front();
        data[511:256] = watched_beats.pop_front();
        watched_writes++;
        if (!known_value(line, data))
          fail($sformatf("AXI write of line %h carries data that the line never held", line));
      end
    end
  end

  // Agents take lines of one cache set unique, write them and send WR_BACK as soon as the DATA
  // arrives. The set holds eight lines, so every install evicts a dirty line, whose copy
  // waits in a victim slot while the next WR_BACK data arrive in the WR_BACK entry.
  localparam int SLOT_ROUND_BOUND = 2000;

  task automatic writebacks_among_victims(int bank, int set, int rounds);
    logic [33:0] lines [16];
    int reads [16];
    int left;
    foreach (lines[index]) lines[index] = make_line(bank, set ^ (index % 2 ? 128 : 0), 24'h006000 + index);
    progress($sformatf("bank %0d: WR_BACKs as soon as the DATA arrives, 16 lines of cache set %0d", bank, set % 128));
    for (int round = 0; round < rounds; round++) begin
      foreach (lines[index]) reads[index] = issue(OP_RD_UNIQUE, 4'(index), lines[index], index % 2, 0);
      left = 16;
      for (int waited = 0; waited < 4000 && left > 0; waited++) begin
        @(posedge clk);
        left = 0;
        foreach (lines[index]) begin
          if (reads[index] >= 0 && !requests.exists(reads[index])) begin
            if (state_of(4'(index), lines[index]) == ST_U) begin
              write_line(4'(index), lines[index]);
              void'(issue(OP_WR_BACK, 4'(index), lines[index], index % 2, 0));
            end
            reads[index] = -1;
          end
          left += reads[index] >= 0;
        end
      end
      wait_quiet(SLOT_ROUND_BOUND);
    end
    foreach (lines[index]) access(OP_RD_SHARED, 4'(index), lines[index], index % 2);
  endtask

  // Every entry waits for a fill while trackers take spilled records of modified lines
  // Nine agents hold lines of each directory set modified, so one record of each set is
  // spilled, and the fills of the cache sets then evict the spill lines.
  // The 120 reads drain in about 4,100 cycles at 12, 39 and 40 entries, their retries included
  localparam int FILL_DRAIN_BOUND = 8000;

  task automatic fills_among_trackers(int bank, int first_set, int sets);
    logic [33:0] lines [$];
    int spill_start = spill_snoops;
    progress($sformatf("bank %0d: every entry waits for a fill while spill lines are evicted", bank));
    for (int set = 0; set < sets; set++) begin
      for (int index = 0; index < 9; index++) begin
        lines.push_back(make_line(bank, first_set + set, 24'h007000 + index));
        issue_paced(OP_RD_UNIQUE, 4'(index), lines[lines.size() - 1], index % 2);
      end
    end
    wait_quiet();
    // Write the lines still held, since fills of later sets can evict an earlier spill line
    foreach (lines[index])
      if (state_of(4'(index % 9), lines[index]) == ST_U) write_line(4'(index % 9), lines[index]);

    // Fill data held until the table is full
    hold_fills();
    for (int set = 0; set < sets; set++) begin
      for (int index = 0; index < 10; index++)
        void'(issue(OP_RD_SHARED, 12, make_line(bank, (first_set + set) ^ 128, 24'h007100 + index), index % 2, 0));
    end
    for (int waited = 0; waited < 4000 && fills_waiting(bank) < TRANSACTION_ENTRIES; waited++) @(posedge clk);
    progress($sformatf("bank %0d: %0d fills wait", bank, fills_waiting(bank)));
    if (fills_waiting(bank) < TRANSACTION_ENTRIES)
      fail($sformatf("bank %0d: only %0d of %0d entries wait for fills", bank, fills_waiting(bank), TRANSACTION_ENTRIES));
    quick_delays();
    release_fills(bank, -1);
    wait_quiet(FILL_DRAIN_BOUND);
    progress($sformatf("bank %0d: %0d spill-engine back-invalidations", bank, spill_snoops - spill_start));
    if (spill_snoops == spill_start) fail($sformatf("bank %0d: the fills evicted no spill line", bank));
    foreach (lines[index]) access(OP_RD_SHARED, 13, lines[index], index % 2);
  endtask

  task automatic test_size_slots();
    start();
    quick_delays();
    write_watch = 1'b1;
    progress($sformatf("fill-buffer slots with %0d transaction entries", TRANSACTION_ENTRIES));
    writebacks_among_victims(1, 20, 6);
    writebacks_among_victims(2, 21, 6);
    fills_among_trackers(3, 40, 12);
    wait_quiet();
    progress($sformatf("%0d AXI writes checked", watched_writes));
    if (watched_writes == 0) fail("no AXI write was checked");
  endtask
