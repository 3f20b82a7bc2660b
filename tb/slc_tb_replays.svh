// Replays of a busy directory set

  // Bounds at 12 entries, and more for each entry above, since every waiting entry replays in turn
  localparam int REPLAY_BOUND = 2000 + 100 * (TRANSACTION_ENTRIES - 12);
  localparam int REPLAY_STREAM_CYCLES = REPLAY_BOUND + 1000;
  localparam int STORM_BOUND = 6000;
  localparam int STORM_REQUESTS = 400;
  localparam int STORM_OPEN = 48;
  localparam int STORM_DRAIN = 12000;

  bit replay_late [int];
  longint replay_worst = 0;

  // Fail every accepted request that has waited longer than the bound
  function automatic int late_requests(longint bound, string what);
    int count = 0;
    foreach (requests[ticket]) begin
      if (requests[ticket].state != RQ_ACCEPTED || requests[ticket].opcode == OP_SNP_ACK) continue;
      if (cycle - requests[ticket].accept_cycle > replay_worst) replay_worst = cycle - requests[ticket].accept_cycle;
      if (cycle - requests[ticket].accept_cycle <= bound) continue;
      count++;
      if (replay_late.exists(ticket)) continue;
      replay_late[ticket] = 1'b1;
      fail($sformatf("%s: opcode %0d agent %0d line %h port %0d id %0d accepted at cycle %0d has no response after %0d cycles",
                     what, requests[ticket].opcode, requests[ticket].agent, requests[ticket].line,
                     requests[ticket].port, requests[ticket].id, requests[ticket].accept_cycle, bound));
    end
    return count;
  endfunction

  // Refetching reads of one directory set under a stream of reads of that set
  // Eight records of the set are spilled, and reads of those lines by other agents refetch
  // them. Reads of the set then reach the bank's lane every second cycle from both ports,
  // and every retried one is sent again within four cycles.
  task automatic replay_starve_set(int bank, int set);
    logic [33:0] lines [$];
    logic [31:0] refetches_before;
    logic [31:0] refetches_after;
    int stream_reads = 0;
    int stream_start;
    int late = 0;
    string what = $sformatf("bank %0d set %h", bank, set);
    progress($sformatf("%s: refetching reads under a read stream of their set", what));
    fill_directory_set(bank, set, OP_RD_SHARED, 0, lines);
    read_counter(bank, CNT_REFETCH, refetches_before);

    // Eight refetches and three reads behind them
    for (int index = 0; index < 8; index++) void'(issue(OP_RD_SHARED, 4'(8 + index), lines[index], index % 2, 0));
    for (int index = 0; index < 3; index++) void'(issue(OP_RD_UNIQUE, 4'(1 + index), lines[index], index % 2, 0));

    // Read stream of the set
    retry_delay_max = 4;
    replay_worst = 0;
    stream_start = count_requests[bank];
    for (int step = 0; step < REPLAY_STREAM_CYCLES; step++) begin
      for (int port = 0; port < 2; port++) begin
        if (queued(port) == 0 && free_ids(port) > 16) begin
          logic [33:0] line = lines[roll(16)];
          logic [3:0] agent = 4'(roll(AGENTS));
          if (!busy(agent, line) && state_of(agent, line) == ST_I) begin
            int ticket = issue(OP_RD_SHARED, agent, line, port, 0);
            requests[ticket].stream = 1'b1;
            stream_reads++;
          end
        end
      end
      if (step % 16 == 0) late += late_requests(REPLAY_BOUND, what);
      @(posedge clk);
    end
    progress($sformatf("%s: %0d stream reads sent, %0d lookups in %0d cycles, longest wait %0d cycles, %0d past %0d",
                       what, stream_reads, count_requests[bank] - stream_start, REPLAY_STREAM_CYCLES, replay_worst, late,
                       REPLAY_BOUND));

    // Stop resending stream reads and let the set drain
    foreach (requests[ticket]) if (requests[ticket].stream) requests[ticket].abandon_on_retry = 1'b1;
    for (int step = 0; step < REPLAY_BOUND && !quiet(); step++) begin
      if (step % 16 == 0) late += late_requests(REPLAY_BOUND, what);
      @(posedge clk);
    end
    quick_delays();
    wait_quiet();

    read_counter(bank, CNT_REFETCH, refetches_after);
    progress($sformatf("%s: %0d refetches", what, refetches_after - refetches_before));
    if (refetches_after - refetches_before < 5) fail($sformatf("%s: only %0d refetches, the run missed its aim", what,
                                                               refetches_after - refetches_before));
  endtask

  task automatic replay_starve();
    quick_delays();
    dram_delay_min = 8;
    dram_delay_max = 8;
    replay_starve_set(1, 8'h40);
    replay_starve_set(0, 8'h19);
  endtask

  // Random traffic of one overflowing directory set
  // Sixteen agents read, write back and evict the lines of one directory set with up to
  // STORM_OPEN requests open, and every retried request is sent again within four cycles.
  task automatic storm_set(int bank, int set, int count);
    int sent = 0;
    int late = 0;
    int waited = 0;
    int start_requests = count_requests[bank];
    int start_retries = count_retry[bank];
    string what = $sformatf("bank %0d set %h", bank, set);
    progress($sformatf("%s: %0d random requests to %0d lines", what, STORM_REQUESTS, count));
    pool.delete();
    for (int index = 0; index < count; index++) pool.push_back(make_line(bank, set, 24'h00C000 + index));
    modify_percent = 50;
    retry_delay_max = 4;
    replay_worst = 0;
    while (sent < STORM_REQUESTS) begin
      int open = outstanding_on(0) + outstanding_on(1);
      if (open < STORM_OPEN) begin
        int tickets_before = next_ticket;
        random_request();
        sent += next_ticket - tickets_before;
      end
      if (cycle % 16 == 0) late += late_requests(STORM_BOUND, what);
      @(posedge clk);
    end
    progress($sformatf("%s: last new request sent", what));

    // Resent requests go on until the set drains
    while (!quiet() && waited < STORM_DRAIN) begin
      if (cycle % 16 == 0) late += late_requests(STORM_BOUND, what);
      @(posedge clk);
      waited++;
    end
    progress($sformatf("%s: %0d lookups, %0d retries, longest wait %0d cycles, drained %0d cycles after the last new request",
                       what, count_requests[bank] - start_requests, count_retry[bank] - start_retries, replay_worst, waited));
    if (waited >= STORM_DRAIN) begin
      fail($sformatf("%s: still busy %0d cycles after the last new request", what, STORM_DRAIN));
      drop_stuck();
    end
    wait_quiet();
  endtask

  task automatic replay_order();
    quick_delays();
    storm_set(1, 8'h01, 22);
  endtask
