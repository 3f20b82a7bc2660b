// Summary repairs against EVICTs

  localparam int REPAIR_BOUND = 2000;
  localparam int REPAIR_EVICT_OFFSETS = 50;

  // EVICT delay that stacks it on the replay's write
  // Sent 23 cycles after the read, the EVICT is accepted 22 cycles after it and reaches S3
  // in the cycle in which the replay writes the set at S4.
  localparam int REPAIR_EVICT_STACKED = 23;

  // Send one request and let the bank drain
  task automatic repair_step(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port);
    void'(issue(opcode, agent, line, port, 0));
    wait_quiet(REPAIR_BOUND);
  endtask

  // EVICT of a line whose record sits in the way whose summary a replay repairs
  // Agents 0 to 7 fill the directory set, agent 8's read of the evicted line spills the
  // first record, and agent 9 reads a line with that record's partial tag, which refetches
  // and replays. The EVICT follows the read by the given offset. Whatever the offset, the
  // EVICT frees its record, so the read and one more new line cost exactly one spill.
  task automatic repair_evict_case(logic [33:0] held [8], logic [33:0] evicted, logic [33:0] reader,
                                   logic [33:0] newcomer, int offset);
    int bank = bank_of(evicted);
    string what = $sformatf("set %h of bank %0d, EVICT %0d cycles after the read", evicted[9:2], bank, offset);
    logic [31:0] spills_before;
    logic [31:0] spills_after;
    int read_ticket;
    int evict_ticket;

    // Fill the set and spill the first record
    foreach (held[index]) repair_step(OP_RD_SHARED, 4'(index), held[index], index % 2);
    read_counter(bank, CNT_SPILL, spills_before);
    repair_step(OP_RD_SHARED, 8, evicted, 0);
    read_counter(bank, CNT_SPILL, spills_after);
    if (spills_after - spills_before != 1)
      fail($sformatf("%s: %0d spills when the ninth line came, expected 1", what, spills_after - spills_before));

    // Read of the alias and the EVICT behind it
    spills_before = spills_after;
    read_ticket = issue(OP_RD_SHARED, 9, reader, 0, 0);
    evict_ticket = issue(OP_EVICT, 8, evicted, 1, offset);
    wait_quiet(REPAIR_BOUND);
    if (!response_kind_log.exists(evict_ticket) || response_kind_log[evict_ticket] != RSP_DONE)
      fail($sformatf("%s: the EVICT did not complete with DONE", what));
    if (!response_kind_log.exists(read_ticket) || response_kind_log[read_ticket] != RSP_DATA)
      fail($sformatf("%s: the read of line %h did not complete with DATA", what, reader));

    // One more new line, then another agent takes the evicted line
    snoop_union.delete();
    repair_step(OP_RD_SHARED, 10, newcomer, 1);
    read_counter(bank, CNT_SPILL, spills_after);
    repair_step(OP_RD_UNIQUE, 11, evicted, 0);
    progress($sformatf("%s: read accepted at %0d and EVICT at %0d, %0d spills, line %h back-invalidated at %h", what,
                       accept_log[read_ticket], accept_log[evict_ticket], spills_after - spills_before, evicted,
                       union_of(evicted)));
    if (spills_after - spills_before != 1)
      fail($sformatf("%s: %0d spills after the read, expected 1, so the EVICT of line %h left its record", what,
                     spills_after - spills_before, evicted));
    if (union_of(evicted)[8])
      fail($sformatf("%s: agent 8 was back-invalidated for line %h after its EVICT", what, evicted));
    else if (union_of(evicted) != '0)
      fail($sformatf("%s: line %h was back-invalidated at %h, and no agent held it", what, evicted, union_of(evicted)));
  endtask

  // Lines of a case in an empty directory set
  // The read shares the partial tag of the first line, which is spilled, but not its
  // upper tag bits.
  task automatic repair_evict_set(int bank, int set, int offset);
    logic [33:0] held [8];
    foreach (held[index]) held[index] = make_line(bank, set, 24'h00F000 + index);
    repair_evict_case(held, make_line(bank, set, 24'h00F010), alias_of(held[0], 1), make_line(bank, set, 24'h00F011),
                      offset);
  endtask

  task automatic repair_evict();
    logic [33:0] held [8];
    quick_delays();
    dram_delay_min = 8;
    dram_delay_max = 8;

    // The reported lines in set 0x92 of bank 1
    progress("EVICT stacked on a replay that repairs a summary");
    held[0] = make_line(1, 8'h92, 24'h4E9A4C);
    held[1] = make_line(1, 8'h92, 24'hA3245D);
    for (int index = 2; index < 8; index++) held[index] = make_line(1, 8'h92, 24'h00F000 + index);
    repair_evict_case(held, make_line(1, 8'h92, 24'hD7363E), make_line(1, 8'h92, 24'hC75A4C),
                      make_line(1, 8'h92, 24'h00F011), REPAIR_EVICT_STACKED);

    // Every offset in a directory set and cache set of its own
    progress($sformatf("EVICT 0 to %0d cycles after the read", REPAIR_EVICT_OFFSETS - 1));
    for (int offset = 0; offset < REPAIR_EVICT_OFFSETS; offset++) repair_evict_set(1, 8'h93 + offset, offset);
  endtask
