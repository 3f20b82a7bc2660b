// Caracara-SLC top-level testbench

`timescale 1ns/1ps

// The bench mixes counters, cycle numbers and bus fields freely, and its widths are checked by review.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module tb;
  import slc_pkg::*;

  // Specification figures
  localparam int CLEAR_CYCLES = 300;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int BANK_WRITEBACK_CREDITS = 16;
  localparam logic [31:0] ID_VALUE = 32'h534C_4301;

  // Bench limits
  localparam int STALL_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int APB_TIMEOUT_PCLK = 400;
  localparam int FAIL_LIMIT = 20;
  localparam int REQUEST_IDS = 240;
  localparam int ACK_ID_BASE = 240;

  // Agent line states
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_U = 3'd2;
  localparam logic [2:0] ST_M = 3'd3;
  localparam logic [2:0] ST_WB = 3'd4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ECC_LOG = 12'h010;
  localparam logic [11:0] REG_ECC_CLEAR = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  // Counter indexes
  localparam int CNT_LOOKUP = 0;
  localparam int CNT_HIT = 1;
  localparam int CNT_MISS = 2;
  localparam int CNT_RETRY = 3;
  localparam int CNT_BACK_INVALIDATE = 4;
  localparam int CNT_SPILL = 5;
  localparam int CNT_REFETCH = 6;
  localparam int CNT_CORRECTED = 7;

  // Response masks
  localparam int ALLOW_DATA = 1;
  localparam int ALLOW_DONE = 2;
  localparam int ALLOW_RETRY = 4;
  localparam int ALLOW_ERROR = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // Test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  // Upstream ports
  logic [1:0] req_valid = '0;
  wire [1:0] req_ready;
  logic [1:0][127:0] req_payload = '0;
  logic [1:0] wd_valid = '0;
  wire [1:0] wd_ready;
  logic [1:0][255:0] wd_data = '0;
  wire [1:0] rd_valid;
  wire [1:0][1:0] rd_resp;
  wire [1:0][7:0] rd_id;
  wire [1:0] rd_last;
  wire [1:0][255:0] rd_data;

  // Snoop channel
  wire snp_valid;
  logic snp_ready = 1'b0;
  wire [63:0] snp_payload;

  // AXI
  wire [7:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  logic [7:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  wire [7:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  logic [7:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  wire axi_rready;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  slc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .up0_req_valid(req_valid[0]),
    .up0_req_ready(req_ready[0]),
    .up0_req_payload(req_payload[0]),
    .up0_wd_valid(wd_valid[0]),
    .up0_wd_ready(wd_ready[0]),
    .up0_wd_data(wd_data[0]),
    .up0_rd_valid(rd_valid[0]),
    .up0_rd_resp(rd_resp[0]),
    .up0_rd_id(rd_id[0]),
    .up0_rd_last(rd_last[0]),
    .up0_rd_data(rd_data[0]),
    .up1_req_valid(req_valid[1]),
    .up1_req_ready(req_ready[1]),
    .up1_req_payload(req_payload[1]),
    .up1_wd_valid(wd_valid[1]),
    .up1_wd_ready(wd_ready[1]),
    .up1_wd_data(wd_data[1]),
    .up1_rd_valid(rd_valid[1]),
    .up1_rd_resp(rd_resp[1]),
    .up1_rd_id(rd_id[1]),
    .up1_rd_last(rd_last[1]),
    .up1_rd_data(rd_data[1]),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_payload(snp_payload),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.714;
  real pclk_half_ns = 5.0;
  real pclk_phase_ns = 1.3;

  // Random source
  // A bench-owned generator keeps every run repeatable in both simulators.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned roll(int unsigned range);
    if (range == 0) return 0;
    return random32() % range;
  endfunction

  function automatic bit chance(int unsigned percent);
    return roll(100) < percent;
  endfunction

  // Line data
  function automatic logic [255:0] pattern_beat(logic [33:0] line, logic [31:0] version, bit beat);
    logic [255:0] result;
    logic [31:0] hash;
    for (int word = 0; word < 8; word++) begin
      hash = line[31:0] ^ {line[33:32], 30'd0} ^ (version * 32'h9E37_79B1) ^ ((word + 8 * beat + 1) * 32'h85EB_CA77);
      hash ^= hash >> 15;
      hash *= 32'h2C1B_3C6D;
      hash ^= hash >> 12;
      hash *= 32'h297A_2D39;
      hash ^= hash >> 15;
      result[32 * word +: 32] = hash;
    end
    return result;
  endfunction

  function automatic logic [511:0] pattern_line(logic [33:0] line, logic [31:0] version);
    return {pattern_beat(line, version, 1'b1), pattern_beat(line, version, 1'b0)};
  endfunction

  // Progress and failures
  longint unsigned cycle = 0;
  longint unsigned pclk_cycle = 0;
  int fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", fail_count);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Line values
  // The newest value of a line is kept as a version while an agent made it, and falls back to
  // the DRAM image, which also holds whatever the cluster wrote there.
  logic [31:0] newest_version [logic [33:0]];
  logic [511:0] dram [logic [33:0]];
  logic [31:0] version_counter = 32'd1000;

  function automatic logic [511:0] dram_line(logic [33:0] line);
    if (dram.exists(line)) return dram[line];
    return pattern_line(line, 32'd0);
  endfunction

  function automatic logic [511:0] expected_line(logic [33:0] line);
    if (newest_version.exists(line)) return pattern_line(line, newest_version[line]);
    return dram_line(line);
  endfunction

  // Agents
  logic [2:0] agent_state [logic [37:0]];
  logic [511:0] agent_data [logic [37:0]];
  bit agent_busy [logic [37:0]];
  logic [15:0] ever_held [logic [33:0]];
  int modify_percent = 0;

  function automatic logic [37:0] agent_key(logic [3:0] agent, logic [33:0] line);
    return {agent, line};
  endfunction

  function automatic logic [2:0] state_of(logic [3:0] agent, logic [33:0] line);
    logic [37:0] key = agent_key(agent, line);
    if (agent_state.exists(key)) return agent_state[key];
    return ST_I;
  endfunction

  function automatic void set_state(logic [3:0] agent, logic [33:0] line, logic [2:0] state);
    logic [37:0] key = agent_key(agent, line);
    if (state == ST_I) begin
      agent_state.delete(key);
      agent_data.delete(key);
    end else begin
      agent_state[key] = state;
    end
  endfunction

  function automatic bit busy(logic [3:0] agent, logic [33:0] line);
    return agent_busy.exists(agent_key(agent, line));
  endfunction

  // Write a new value into a uniquely held line
  function automatic logic [31:0] modify(logic [3:0] agent, logic [33:0] line, logic [31:0] version);
    logic [2:0] state = state_of(agent, line);
    if (state != ST_U && state != ST_M) begin
      fail($sformatf("agent %0d modifies line %h in state %0d", agent, line, state));
      return 0;
    end
    set_state(agent, line, ST_M);
    agent_data[agent_key(agent, line)] = pattern_line(line, version);
    newest_version[line] = version;
    return version;
  endfunction

  function automatic logic [31:0] modify_new(logic [3:0] agent, logic [33:0] line);
    version_counter++;
    return modify(agent, line, version_counter);
  endfunction

  // Requests
  typedef struct {
    logic [2:0] opcode;
    logic [3:0] agent;
    logic [33:0] line;
    bit port;
    logic [7:0] id;
    logic [7:0] snoop_id;
    bit ack_data;
    bit ack_pending;
    logic [511:0] data;
    longint not_before;
    int state;
    longint accept_cycle;
    longint first_beat_cycle;
    logic [1:0] response;
    int allowed;
    int expect_version;
    int expect_alternative;
    int attempts;
    bit abandon_on_retry;
    bit stream;
    int case_step;
    logic [15:0] targets;
  } request_t;

  localparam int RQ_QUEUED = 0;
  localparam int RQ_PRESENTED = 1;
  localparam int RQ_ACCEPTED = 2;

  request_t requests [int];
  int next_ticket = 0;
  int port_queue [2][$];
  int held_requests [$];
  int held_acks [$];
  int outstanding [2][256];
  bit id_busy [2][256];
  int id_cursor [2];
  int ack_id_cursor = 0;
  int presented [2];

  typedef struct {
    logic [255:0] data;
    int ticket;
  } beat_t;
  beat_t wd_queue [2][$];
  bit wd_presenting [2];

  // Response channel state
  bit beat_pending [2];
  int beat_ticket [2];
  logic [511:0] beat_expected [2];

  // Snoop state
  bit snoop_busy [256];
  logic [15:0] snoop_union [logic [33:0]];
  logic [15:0] acked_union [logic [33:0]];
  int spill_snoops = 0;
  int snoop_count = 0;
  bit hold_acks = 1'b0;
  int ack_port = -1;
  int ack_delay_max = 4;
  int snp_ready_percent = 100;
  int pending_acks = 0;
  int snoops_to_readers = 0;
  int watch_ticket = -1;
  logic [3:0] watch_agent = '0;
  logic [33:0] watch_line = '0;

  // Late responses of finished misses
  bit return_watch = 1'b0;
  longint return_bound = 0;
  longint return_worst = 0;
  int return_count = 0;

  // Port pacing
  int port_pace [2] = '{0, 0};
  longint last_present [2] = '{0, 0};
  int request_gap_percent = 0;
  int wd_gap_percent = 0;
  int retry_delay_max = 8;

  // Event counts per bank, from the ports
  int count_requests [4];
  int count_data [4];
  int count_retry [4];
  int count_snoops [4];
  int count_reads [4];
  int count_read_lookups [4];
  int count_quick_data [4];
  int count_read_retries [4];
  int count_overlap_reads [4];

  function automatic void zero_port_counts();
    for (int bank = 0; bank < 4; bank++) begin
      count_requests[bank] = 0;
      count_data[bank] = 0;
      count_retry[bank] = 0;
      count_snoops[bank] = 0;
      count_reads[bank] = 0;
      count_read_lookups[bank] = 0;
      count_quick_data[bank] = 0;
      count_read_retries[bank] = 0;
      count_overlap_reads[bank] = 0;
    end
  endfunction

  // Latency and completion records
  longint accept_log [int];
  longint response_log [int];
  logic [1:0] response_kind_log [int];
  longint last_latency = 0;
  int completed_requests = 0;

  // Stream measurement
  int stream_done [2];
  bit stream_window = 1'b0;
  int stream_beats [2];
  longint stream_window_cycles = 0;

  function automatic logic [1:0] bank_of(logic [33:0] line);
    return line[1:0];
  endfunction

  function automatic bit carries_data(int ticket);
    return requests[ticket].opcode == OP_WR_BACK ||
           (requests[ticket].opcode == OP_SNP_ACK && requests[ticket].ack_data);
  endfunction

  function automatic int free_ids(bit port);
    int count = 0;
    for (int id = 0; id < REQUEST_IDS; id++) begin
      if (!id_busy[port][id]) count++;
    end
    return count;
  endfunction

  function automatic int queued(bit port);
    return port_queue[port].size();
  endfunction

  // Ids rotate so that an id is not reused right after a reset drops its request.
  function automatic logic [7:0] allocate_id(bit port);
    for (int step = 0; step < REQUEST_IDS; step++) begin
      int id = (id_cursor[port] + step) % REQUEST_IDS;
      if (!id_busy[port][id]) begin
        id_busy[port][id] = 1'b1;
        id_cursor[port] = (id + 1) % REQUEST_IDS;
        return id[7:0];
      end
    end
    fail($sformatf("port %0d has no free request id", port));
    return 8'd0;
  endfunction

  function automatic int default_allowed(logic [2:0] opcode);
    case (opcode)
      OP_RD_SHARED, OP_RD_UNIQUE: return ALLOW_DATA | ALLOW_RETRY;
      OP_WR_BACK: return ALLOW_DONE | ALLOW_RETRY;
      OP_EVICT: return ALLOW_DONE;
      OP_SNP_ACK: return 0;
      default: return ALLOW_ERROR | ALLOW_RETRY;
    endcase
  endfunction

  // Create a request; WR_BACK and EVICT take effect in the agent when sent
  function automatic int create_request(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port, int delay);
    int ticket = next_ticket;
    request_t request;
    next_ticket++;
    request.opcode = opcode;
    request.agent = agent;
    request.line = line;
    request.port = port;
    request.id = (opcode == OP_SNP_ACK) ? 8'(ACK_ID_BASE + ack_id_cursor) : allocate_id(port);
    if (opcode == OP_SNP_ACK) ack_id_cursor = (ack_id_cursor + 1) % (256 - ACK_ID_BASE);
    request.snoop_id = 0;
    request.ack_data = 0;
    request.ack_pending = 0;
    request.data = '0;
    request.not_before = cycle + delay;
    request.state = RQ_QUEUED;
    request.accept_cycle = 0;
    request.first_beat_cycle = 0;
    request.response = 0;
    request.allowed = default_allowed(opcode);
    request.expect_version = -1;
    request.expect_alternative = -1;
    request.attempts = 0;
    request.abandon_on_retry = 0;
    request.stream = 0;
    request.case_step = -1;
    request.targets = '0;
    if (opcode == OP_WR_BACK) begin
      if (agent_data.exists(agent_key(agent, line))) request.data = agent_data[agent_key(agent, line)];
      else request.data = pattern_line(line, 32'hDEAD_0000 + agent);
      if (state_of(agent, line) == ST_U || state_of(agent, line) == ST_M) set_state(agent, line, ST_WB);
    end
    if (opcode == OP_EVICT) set_state(agent, line, ST_I);
    if (opcode != OP_SNP_ACK) agent_busy[agent_key(agent, line)] = 1'b1;
    requests[ticket] = request;
    return ticket;
  endfunction

  function automatic int issue(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port, int delay);
    int ticket = create_request(opcode, agent, line, port, delay);
    port_queue[port].push_back(ticket);
    return ticket;
  endfunction

  function automatic int issue_held(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port);
    int ticket = create_request(opcode, agent, line, port, 0);
    held_requests.push_back(ticket);
    return ticket;
  endfunction

  function automatic void release_held(int delay);
    foreach (held_requests[index]) begin
      int ticket = held_requests[index];
      if (requests.exists(ticket)) begin
        requests[ticket].not_before = cycle + delay;
        port_queue[requests[ticket].port].push_back(ticket);
      end
    end
    held_requests.delete();
  endfunction

  function automatic void release_acks(int delay);
    foreach (held_acks[index]) begin
      int ticket = held_acks[index];
      if (requests.exists(ticket)) begin
        requests[ticket].not_before = cycle + delay;
        port_queue[requests[ticket].port].push_back(ticket);
      end
    end
    held_acks.delete();
  endfunction

  function automatic void finish_request(int ticket);
    request_t request = requests[ticket];
    if (request.opcode != OP_SNP_ACK) begin
      agent_busy.delete(agent_key(request.agent, request.line));
      id_busy[request.port][request.id] = 1'b0;
    end
    requests.delete(ticket);
  endfunction

  function automatic logic [127:0] request_payload(int ticket);
    logic [127:0] payload = '0;
    payload[REQ_OP_LSB +: 3] = requests[ticket].opcode;
    payload[REQ_SRC_LSB +: 4] = requests[ticket].agent;
    payload[REQ_ID_LSB +: 8] = requests[ticket].id;
    payload[REQ_LINE_LSB +: LINE_BITS] = requests[ticket].line;
    if (requests[ticket].opcode == OP_SNP_ACK) begin
      payload[REQ_SNOOP_ID_LSB +: 8] = requests[ticket].snoop_id;
      payload[REQ_ACK_DATA_BIT] = requests[ticket].ack_data;
      payload[REQ_ACK_WB_PENDING_BIT] = requests[ticket].ack_pending;
    end
    return payload;
  endfunction

  // Drop all clk-side traffic, as the interconnect and memory controller do on rst_n
  function automatic void drop_clk_side();
    requests.delete();
    held_requests.delete();
    held_acks.delete();
    for (int port = 0; port < 2; port++) begin
      port_queue[port].delete();
      wd_queue[port].delete();
      wd_presenting[port] = 0;
      beat_pending[port] = 0;
      presented[port] = -1;
      for (int id = 0; id < 256; id++) begin
        outstanding[port][id] = -1;
        id_busy[port][id] = 0;
      end
    end
    for (int id = 0; id < 256; id++) snoop_busy[id] = 0;
    accept_log.delete();
    response_log.delete();
    response_kind_log.delete();
    agent_state.delete();
    agent_data.delete();
    agent_busy.delete();
    ever_held.delete();
    newest_version.delete();
    snoop_union.delete();
    acked_union.delete();
    zero_port_counts();
    drop_axi();
  endfunction

  // DRAM model state
  typedef struct {
    logic [7:0] id;
    logic [33:0] line;
    logic [511:0] data;
    int beat;
    longint ready_cycle;
  } axi_read_t;

  typedef struct {
    logic [7:0] id;
    logic [33:0] line;
  } axi_write_t;

  typedef struct {
    logic [7:0] id;
    logic [33:0] line;
    logic [511:0] data;
    longint ready_cycle;
  } axi_response_t;

  axi_read_t axi_reads [$];
  axi_write_t axi_writes [$];
  logic [255:0] axi_beats [$];
  int axi_beat_count = 0;
  axi_response_t axi_responses [$];
  bit read_id_busy [256];
  int write_pending [logic [33:0]];
  int r_current = -1;
  int b_current = -1;
  int dram_delay_min = 4;
  int dram_delay_max = 24;
  int axi_ready_percent = 100;
  int r_valid_percent = 100;
  int write_count = 0;
  int aw_count [logic [33:0]];
  int overlapping_writes = 0;
  longint aw_cycle [logic [33:0]];
  longint b_cycle [logic [33:0]];
  longint fill_cycle [logic [33:0]];
  longint b_hold_until = 0;
  logic [33:0] b_hold_line = '0;
  int b_hold_pass = 0;
  bit b_hold_all = 1'b0;
  int writes_waiting [4] = '{0, 0, 0, 0};

  function automatic void drop_axi();
    axi_reads.delete();
    axi_writes.delete();
    axi_beats.delete();
    axi_beat_count = 0;
    axi_responses.delete();
    write_pending.delete();
    b_hold_until = 0;
    b_hold_pass = 0;
    b_hold_all = 0;
    for (int bank = 0; bank < 4; bank++) writes_waiting[bank] = 0;
    for (int id = 0; id < 256; id++) read_id_busy[id] = 0;
    r_current = -1;
    b_current = -1;
  endfunction

  function automatic bit axi_idle();
    return axi_reads.size() == 0 && axi_writes.size() == 0 && axi_beats.size() == 0 && axi_responses.size() == 0;
  endfunction

  // Reset control
  int reset_countdown = RESET_CLK_CYCLES;
  int reset_cycles = 0;
  int reset_request = 0;
  bit reset_active = 1'b1;
  int cycles_since_reset = 0;
  bit cluster_ready = 1'b0;
  int clk_resets = 0;

  // Idle level of every input driven from clk
  function automatic void idle_inputs();
    req_valid <= '0;
    wd_valid <= '0;
    snp_ready <= 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_bvalid <= 1'b0;
  endfunction

  // Outputs that must be quiet while the cluster is in reset or clearing
  function automatic void check_quiet_outputs(string phase, bit ready_too);
    if ($isunknown({rd_valid, snp_valid, axi_arvalid, axi_awvalid, axi_wvalid, req_ready, wd_ready}))
      fail($sformatf("control output unknown during %s", phase));
    if (rd_valid !== 2'b00) fail($sformatf("read response during %s", phase));
    if (snp_valid !== 1'b0) fail($sformatf("snoop during %s", phase));
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      fail($sformatf("AXI request during %s", phase));
    if (ready_too && req_ready !== 2'b00) fail($sformatf("request ready during %s", phase));
  endfunction

  // Main clock process
  always @(posedge clk) begin
    cycle = cycle + 1;

    // Start a requested reset
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_countdown = reset_request;
      reset_request = 0;
      reset_active = 1'b1;
      reset_cycles = 0;
      cluster_ready = 1'b0;
      clk_resets++;
      drop_clk_side();
      idle_inputs();
    end else if (reset_active) begin
      reset_cycles++;
      if (reset_cycles >= 8) check_quiet_outputs("reset", 1'b1);
      reset_countdown--;
      idle_inputs();
      if (reset_countdown <= 0) begin
        rst_n <= 1'b1;
        reset_active = 1'b0;
        cycles_since_reset = 0;
        present_requests(0);
        present_requests(1);
        drive_write_data(0);
        drive_write_data(1);
      end
    end else begin
      cycles_since_reset++;
      if (!cluster_ready) begin
        if (req_ready[0] === 1'b1 || req_ready[1] === 1'b1) begin
          cluster_ready = 1'b1;
          progress($sformatf("cluster ready %0d cycles after rst_n rose", cycles_since_reset));
        end else begin
          check_quiet_outputs("clearing", 1'b0);
          if (cycles_since_reset > CLEAR_CYCLES + 200) begin
            fail($sformatf("request ready still low %0d cycles after rst_n rose", cycles_since_reset));
            cluster_ready = 1'b1;
          end
        end
      end
      accept_requests(0);
      accept_requests(1);
      accept_write_data(0);
      accept_write_data(1);
      handle_response(0);
      handle_response(1);
      handle_snoop();
      handle_axi();
      present_requests(0);
      present_requests(1);
      drive_write_data(0);
      drive_write_data(1);
      snp_ready <= chance(snp_ready_percent);
      check_stalls();
      if (stream_window) begin
        stream_window_cycles++;
      end
    end
  end

  // Request channel
  function automatic void accept_requests(bit port);
    int ticket;
    if (!(req_valid[port] && req_ready[port] === 1'b1)) return;
    ticket = presented[port];
    presented[port] = -1;
    if (!requests.exists(ticket)) return;
    requests[ticket].state = RQ_ACCEPTED;
    requests[ticket].accept_cycle = cycle;
    requests[ticket].first_beat_cycle = 0;
    accept_log[ticket] = cycle;
    requests[ticket].attempts++;
    count_requests[bank_of(requests[ticket].line)]++;
    if (requests[ticket].opcode == OP_RD_SHARED || requests[ticket].opcode == OP_RD_UNIQUE) begin
      count_read_lookups[bank_of(requests[ticket].line)]++;
      if (line_outstanding(requests[ticket].line, ticket)) count_overlap_reads[bank_of(requests[ticket].line)]++;
    end
    if (requests[ticket].opcode == OP_SNP_ACK) begin
      logic [33:0] line = requests[ticket].line;
      snoop_busy[requests[ticket].snoop_id] = 1'b0;
      if (!acked_union.exists(line)) acked_union[line] = '0;
      acked_union[line] |= requests[ticket].targets;
      finish_request(ticket);
    end else begin
      outstanding[port][requests[ticket].id] = ticket;
    end
  endfunction

  // Another accepted request of the line still waits for its response
  function automatic bit line_outstanding(logic [33:0] line, int self);
    foreach (requests[other]) begin
      if (other != self && requests[other].state == RQ_ACCEPTED && requests[other].opcode != OP_SNP_ACK &&
          requests[other].line == line)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void present_requests(bit port);
    int ticket;
    if (presented[port] >= 0) return;
    req_valid[port] <= 1'b0;
    if (port_queue[port].size() == 0) return;
    ticket = port_queue[port][0];
    if (!requests.exists(ticket)) begin
      void'(port_queue[port].pop_front());
      return;
    end
    if (requests[ticket].not_before > cycle) return;
    if (port_pace[port] > 0 && cycle < last_present[port] + port_pace[port]) return;
    if (request_gap_percent > 0 && chance(request_gap_percent)) return;
    void'(port_queue[port].pop_front());
    presented[port] = ticket;
    last_present[port] = cycle;
    requests[ticket].state = RQ_PRESENTED;
    req_valid[port] <= 1'b1;
    req_payload[port] <= request_payload(ticket);
    if (carries_data(ticket)) begin
      beat_t beat;
      beat.ticket = ticket;
      beat.data = requests[ticket].data[255:0];
      wd_queue[port].push_back(beat);
      beat.data = requests[ticket].data[511:256];
      wd_queue[port].push_back(beat);
    end
  endfunction

  // Write-data channel
  function automatic void accept_write_data(bit port);
    if (wd_valid[port] && wd_ready[port] === 1'b1) begin
      void'(wd_queue[port].pop_front());
      wd_presenting[port] = 1'b0;
    end
  endfunction

  function automatic void drive_write_data(bit port);
    if (wd_presenting[port]) return;
    wd_valid[port] <= 1'b0;
    if (wd_queue[port].size() == 0) return;
    if (wd_gap_percent > 0 && chance(wd_gap_percent)) return;
    wd_valid[port] <= 1'b1;
    wd_data[port] <= wd_queue[port][0].data;
    wd_presenting[port] = 1'b1;
  endfunction

  // Read channel
  function automatic void handle_response(bit port);
    int ticket;
    logic [1:0] response;
    if ($isunknown(rd_valid[port])) begin
      fail($sformatf("port %0d read valid unknown", port));
      return;
    end
    if (beat_pending[port]) begin
      ticket = beat_ticket[port];
      beat_pending[port] = 1'b0;
      if (rd_valid[port] !== 1'b1) begin
        fail($sformatf("port %0d DATA beat 1 of id %0d not in the next cycle", port, requests[ticket].id));
        complete_request(ticket);
        return;
      end
      if (rd_resp[port] !== RSP_DATA || rd_id[port] !== requests[ticket].id || rd_last[port] !== 1'b1)
        fail($sformatf("port %0d beat 1 of id %0d has resp %0d id %0d last %0d", port, requests[ticket].id,
                       rd_resp[port], rd_id[port], rd_last[port]));
      if (rd_data[port] !== beat_expected[port][511:256])
        fail($sformatf("port %0d id %0d line %h beat 1 is not the newest value", port, requests[ticket].id,
                       requests[ticket].line));
      if (stream_window) stream_beats[port]++;
      complete_request(ticket);
      return;
    end
    if (rd_valid[port] !== 1'b1) return;
    ticket = outstanding[port][rd_id[port]];
    if (ticket < 0 || !requests.exists(ticket)) begin
      fail($sformatf("port %0d response %0d to id %0d that has no request outstanding", port, rd_resp[port],
                     rd_id[port]));
      return;
    end
    outstanding[port][rd_id[port]] = -1;
    response = rd_resp[port];
    requests[ticket].response = response;
    if (!(requests[ticket].allowed & (1 << response))) begin
      fail($sformatf("port %0d id %0d opcode %0d agent %0d line %h got response %0d", port, rd_id[port],
                     requests[ticket].opcode, requests[ticket].agent, requests[ticket].line, response));
    end
    if (response == RSP_DATA) begin
      if (rd_last[port] !== 1'b0) fail($sformatf("port %0d DATA beat 0 of id %0d has last set", port, rd_id[port]));
      requests[ticket].first_beat_cycle = cycle;
      beat_expected[port] = expected_line(requests[ticket].line);
      if (rd_data[port] !== beat_expected[port][255:0])
        fail($sformatf("port %0d id %0d agent %0d line %h beat 0 is not the newest value (word 0 %h, expected %h)", port,
                       rd_id[port], requests[ticket].agent, requests[ticket].line, rd_data[port][31:0],
                       beat_expected[port][31:0]));
      check_case_version(ticket, beat_expected[port]);
      grant(ticket, beat_expected[port]);
      beat_pending[port] = 1'b1;
      beat_ticket[port] = ticket;
      count_data[bank_of(requests[ticket].line)]++;
      if (cycle - requests[ticket].accept_cycle <= HIT_LATENCY_LIMIT) count_quick_data[bank_of(requests[ticket].line)]++;
      if (return_watch && fill_cycle.exists(requests[ticket].line)) check_return_delay(ticket);
      if (stream_window) stream_beats[port]++;
      return;
    end
    if (rd_last[port] !== 1'b1) fail($sformatf("port %0d one-beat response of id %0d without last", port, rd_id[port]));
    if (rd_data[port] !== '0) fail($sformatf("port %0d response %0d of id %0d carries data", port, response, rd_id[port]));
    requests[ticket].first_beat_cycle = cycle;
    if (response == RSP_RETRY) begin
      count_retry[bank_of(requests[ticket].line)]++;
      if (requests[ticket].opcode == OP_RD_SHARED || requests[ticket].opcode == OP_RD_UNIQUE)
        count_read_retries[bank_of(requests[ticket].line)]++;
      if (requests[ticket].abandon_on_retry) begin
        complete_request(ticket);
        return;
      end
      requests[ticket].state = RQ_QUEUED;
      requests[ticket].not_before = cycle + 1 + roll(retry_delay_max);
      port_queue[port].push_back(ticket);
      return;
    end
    if (requests[ticket].opcode == OP_WR_BACK && response == RSP_DONE) begin
      if (state_of(requests[ticket].agent, requests[ticket].line) == ST_WB)
        set_state(requests[ticket].agent, requests[ticket].line, ST_I);
    end
    complete_request(ticket);
  endfunction

  // Give the requester its line and check the holders of every other agent
  function automatic void grant(int ticket, logic [511:0] data);
    logic [3:0] agent = requests[ticket].agent;
    logic [33:0] line = requests[ticket].line;
    for (int other = 0; other < AGENTS; other++) begin
      logic [2:0] state = state_of(other[3:0], line);
      if (other == agent) continue;
      if (requests[ticket].opcode == OP_RD_SHARED && (state == ST_U || state == ST_M))
        fail($sformatf("agent %0d gets line %h shared while agent %0d holds it unique", agent, line, other));
      if (requests[ticket].opcode == OP_RD_UNIQUE && (state == ST_S || state == ST_U || state == ST_M))
        fail($sformatf("agent %0d gets line %h unique while agent %0d holds it (state %0d)", agent, line, other,
                       state));
    end
    if (requests[ticket].opcode == OP_RD_SHARED) begin
      set_state(agent, line, ST_S);
    end else begin
      set_state(agent, line, ST_U);
    end
    agent_data[agent_key(agent, line)] = data;
    if (!ever_held.exists(line)) ever_held[line] = '0;
    ever_held[line][agent] = 1'b1;
    if (requests[ticket].stream) begin
      set_state(agent, line, ST_I);
    end else if (requests[ticket].opcode == OP_RD_UNIQUE && modify_percent > 0 && chance(modify_percent)) begin
      void'(modify_new(agent, line));
    end
  endfunction


  function automatic void complete_request(int ticket);
    if (requests[ticket].stream) stream_done[requests[ticket].port]++;
    if (requests[ticket].response == RSP_DATA) last_latency = requests[ticket].first_beat_cycle - requests[ticket].accept_cycle;
    response_log[ticket] = requests[ticket].first_beat_cycle;
    response_kind_log[ticket] = requests[ticket].response;
    record_case_result(ticket);
    completed_requests++;
    finish_request(ticket);
  endfunction

  // Stall watch
  function automatic void check_stalls();
    if (cycle % 256 != 0) return;
    foreach (requests[ticket]) begin
      if (requests[ticket].state == RQ_ACCEPTED && cycle - requests[ticket].accept_cycle > STALL_CYCLES) begin
        fail($sformatf("request opcode %0d agent %0d line %h id %0d on port %0d has no response after %0d cycles",
                       requests[ticket].opcode, requests[ticket].agent, requests[ticket].line, requests[ticket].id,
                       requests[ticket].port, STALL_CYCLES));
        requests[ticket].accept_cycle = cycle;
      end
    end
  endfunction

  // A read of the line by the agent has been accepted and not answered
  function automatic int read_outstanding(logic [3:0] agent, logic [33:0] line);
    foreach (requests[ticket]) begin
      if (requests[ticket].state == RQ_ACCEPTED && requests[ticket].agent == agent && requests[ticket].line == line &&
          (requests[ticket].opcode == OP_RD_SHARED || requests[ticket].opcode == OP_RD_UNIQUE))
        return ticket;
    end
    return -1;
  endfunction

  // Count snoops that meet a pending read, and check the watched read's data went out first
  function automatic void check_snoop_order(logic [33:0] line, logic [15:0] targets);
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (targets[agent] && read_outstanding(agent[3:0], line) >= 0) snoops_to_readers++;
    end
    if (watch_ticket < 0 || line != watch_line || !targets[watch_agent] || !requests.exists(watch_ticket)) return;
    if (requests[watch_ticket].attempts != 1 || requests[watch_ticket].state != RQ_ACCEPTED) return;
    if (requests[watch_ticket].first_beat_cycle == 0 || requests[watch_ticket].first_beat_cycle >= cycle)
      fail($sformatf("back-invalidation of line %h to agent %0d leaves before the data of its read (port %0d id %0d)",
                     line, watch_agent, requests[watch_ticket].port, requests[watch_ticket].id));
  endfunction

  // A finished miss returns within the bound of the RETURN slot rule
  function automatic void check_return_delay(int ticket);
    longint delay = cycle - fill_cycle[requests[ticket].line];
    return_count++;
    if (delay > return_worst) return_worst = delay;
    if (delay > return_bound)
      fail($sformatf("port %0d id %0d line %h returns %0d cycles after its fill data, above %0d", requests[ticket].port,
                     requests[ticket].id, requests[ticket].line, delay, return_bound));
  endfunction

  // Back-invalidations
  function automatic void handle_snoop();
    logic [33:0] line;
    logic [15:0] targets;
    logic [7:0] snoop_id;
    logic [1:0] bank;
    logic [5:0] slot;
    bit with_data = 0;
    bit pending = 0;
    logic [511:0] data = '0;
    logic [3:0] source;
    bit source_set = 0;
    int ticket;
    if ($isunknown(snp_valid)) begin
      fail("snoop valid unknown");
      return;
    end
    if (!(snp_valid === 1'b1 && snp_ready === 1'b1)) return;
    line = snp_payload[SNP_LINE_LSB +: LINE_BITS];
    targets = snp_payload[SNP_TARGETS_LSB +: AGENTS];
    snoop_id = snp_payload[SNP_ID_LSB +: 8];
    bank = snoop_id[7:6];
    slot = snoop_id[5:0];
    snoop_count++;
    count_snoops[bank]++;
    if (snp_payload[63:58] !== '0) fail($sformatf("snoop of line %h has nonzero bits [63:58]", line));
    if (bank != bank_of(line)) fail($sformatf("snoop id %h names bank %0d for line %h", snoop_id, bank, line));
    if (!(slot < TRANSACTION_ENTRIES || slot >= SPILL_SLOT_BASE))
      fail($sformatf("snoop id %h uses slot %0d", snoop_id, slot));
    if (slot >= SPILL_SLOT_BASE) spill_snoops++;
    if (snoop_busy[snoop_id]) fail($sformatf("snoop id %h reused before its SNP_ACK", snoop_id));
    snoop_busy[snoop_id] = 1'b1;
    if (targets == '0) fail($sformatf("snoop of line %h has no targets", line));
    if (!ever_held.exists(line) || (targets & ~ever_held[line]) != '0)
      fail($sformatf("snoop of line %h targets %h, agents that never received it", line, targets));
    if (!snoop_union.exists(line)) snoop_union[line] = '0;
    snoop_union[line] |= targets;
    check_snoop_order(line, targets);

    // Answer for every target
    for (int agent = 0; agent < AGENTS; agent++) begin
      logic [2:0] state;
      if (!targets[agent]) continue;
      state = state_of(agent[3:0], line);
      if (state == ST_M) begin
        with_data = 1;
        data = agent_data[agent_key(agent[3:0], line)];
        source = agent[3:0];
        source_set = 1;
        set_state(agent[3:0], line, ST_I);
      end else if (state == ST_WB) begin
        pending = 1;
        pending_acks++;
        if (!source_set) source = agent[3:0];
        source_set = 1;
      end else begin
        if (!source_set) source = agent[3:0];
        source_set = 1;
        set_state(agent[3:0], line, ST_I);
      end
    end

    ticket = create_request(OP_SNP_ACK, source, line, (ack_port < 0) ? roll(2) : ack_port, roll(ack_delay_max + 1));
    requests[ticket].snoop_id = snoop_id;
    requests[ticket].targets = targets;
    requests[ticket].ack_data = with_data;
    requests[ticket].ack_pending = pending;
    requests[ticket].data = data;
    if (hold_acks) held_acks.push_back(ticket);
    else port_queue[requests[ticket].port].push_back(ticket);
  endfunction

  // DRAM behind AXI
  function automatic longint dram_delay();
    return cycle + dram_delay_min + roll(dram_delay_max - dram_delay_min + 1);
  endfunction

  function automatic void handle_axi();
    logic [33:0] line;

    // Read requests
    if (axi_arvalid === 1'b1 && axi_arready) begin
      axi_read_t read;
      line = axi_araddr[39:6];
      if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'b01)
        fail($sformatf("AR of line %h has len %0d size %0d burst %0d", line, axi_arlen, axi_arsize, axi_arburst));
      if (axi_araddr[5:0] !== '0) fail($sformatf("AR address %h is not line aligned", axi_araddr));
      if (axi_arid[7:6] !== axi_araddr[7:6]) fail($sformatf("AR id %h does not name the bank of %h", axi_arid, axi_araddr));
      if (read_id_busy[axi_arid]) fail($sformatf("AR id %h reused while outstanding", axi_arid));
      if (write_pending.exists(line) && write_pending[line] > 0)
        fail($sformatf("AR of line %h before the B response of its victim write", line));
      read_id_busy[axi_arid] = 1'b1;
      read.id = axi_arid;
      read.line = line;
      read.data = dram_line(line);
      read.beat = 0;
      read.ready_cycle = dram_delay();
      axi_reads.push_back(read);
      count_reads[axi_araddr[7:6]]++;
    end

    // Write addresses and data
    if (axi_awvalid === 1'b1 && axi_awready) begin
      axi_write_t write;
      line = axi_awaddr[39:6];
      if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'b01)
        fail($sformatf("AW of line %h has len %0d size %0d burst %0d", line, axi_awlen, axi_awsize, axi_awburst));
      if (axi_awaddr[5:0] !== '0) fail($sformatf("AW address %h is not line aligned", axi_awaddr));
      if (axi_awid !== {2'b11, axi_awaddr[11:6]}) fail($sformatf("AW id %h for address %h", axi_awid, axi_awaddr));
      write.id = axi_awid;
      write.line = line;
      axi_writes.push_back(write);
      if (!write_pending.exists(line)) write_pending[line] = 0;
      if (write_pending[line] > 0) overlapping_writes++;
      write_pending[line]++;
      if (!aw_count.exists(line)) aw_count[line] = 0;
      aw_count[line]++;
      aw_cycle[line] = cycle;
      writes_waiting[bank_of(line)]++;
      if (writes_waiting[bank_of(line)] > BANK_WRITEBACK_CREDITS)
        fail($sformatf("bank %0d has %0d victim writes waiting for B, above its %0d writeback credits", bank_of(line),
                       writes_waiting[bank_of(line)], BANK_WRITEBACK_CREDITS));
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      if (axi_wstrb !== '1) fail("W beat without full strobes");
      if (axi_wlast !== (axi_beat_count % 2 == 1)) fail($sformatf("W beat %0d has last %0d", axi_beat_count % 2, axi_wlast));
      axi_beats.push_back(axi_wdata);
      axi_beat_count++;
    end
    while (axi_writes.size() > 0 && axi_beats.size() >= 2) begin
      axi_response_t response;
      axi_write_t write = axi_writes.pop_front();
      logic [255:0] low = axi_beats.pop_front();
      logic [255:0] high = axi_beats.pop_front();
      response.id = write.id;
      response.line = write.line;
      response.data = {high, low};
      response.ready_cycle = dram_delay();
      axi_responses.push_back(response);
      write_count++;
    end

    // Read data, out of order across ids
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_reads[r_current].beat++;
      if (axi_reads[r_current].beat == 2) begin
        fill_cycle[axi_reads[r_current].line] = cycle;
        read_id_busy[axi_reads[r_current].id] = 1'b0;
        axi_reads.delete(r_current);
      end
      r_current = -1;
    end
    if (r_current < 0) begin
      int eligible [$];
      axi_rvalid <= 1'b0;
      foreach (axi_reads[index]) begin
        if (axi_reads[index].ready_cycle <= cycle) eligible.push_back(index);
      end
      if (eligible.size() > 0 && chance(r_valid_percent)) begin
        r_current = eligible[roll(eligible.size())];
        axi_rvalid <= 1'b1;
        axi_rid <= axi_reads[r_current].id;
        axi_rdata <= axi_reads[r_current].beat == 0 ? axi_reads[r_current].data[255:0] : axi_reads[r_current].data[511:256];
        axi_rlast <= axi_reads[r_current].beat == 1;
        axi_rresp <= 2'b00;
      end
    end

    // Write responses, in order within an id
    // A write reaches DRAM with its B response, so writes of different ids complete in any order.
    if (axi_bvalid && axi_bready === 1'b1) begin
      line = axi_responses[b_current].line;
      if (line == b_hold_line && b_hold_pass > 0) b_hold_pass--;
      dram[line] = axi_responses[b_current].data;
      b_cycle[line] = cycle;
      write_pending[line]--;
      writes_waiting[bank_of(line)]--;
      axi_responses.delete(b_current);
      b_current = -1;
    end
    if (b_current < 0) begin
      int eligible [$];
      bit seen [256];
      axi_bvalid <= 1'b0;
      for (int id = 0; id < 256; id++) seen[id] = 0;
      foreach (axi_responses[index]) begin
        if (!seen[axi_responses[index].id] && axi_responses[index].ready_cycle <= cycle && !b_hold_all &&
            !(cycle < b_hold_until && axi_responses[index].line == b_hold_line && b_hold_pass == 0))
          eligible.push_back(index);
        seen[axi_responses[index].id] = 1;
      end
      if (eligible.size() > 0) begin
        b_current = eligible[roll(eligible.size())];
        axi_bvalid <= 1'b1;
        axi_bid <= axi_responses[b_current].id;
        axi_bresp <= 2'b00;
      end
    end

    axi_arready <= chance(axi_ready_percent);
    axi_awready <= chance(axi_ready_percent);
    axi_wready <= chance(axi_ready_percent);
  endfunction

  // APB master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    bit dropped;
    longint start_pclk;
    longint pclk_cycles;
  } apb_access_t;

  apb_access_t apb_accesses [int];
  int apb_queue [$];
  int apb_next = 0;
  int apb_current = -1;
  int apb_phase = 0;
  int apb_reset_countdown = RESET_PCLK_CYCLES;
  int apb_reset_request = 0;
  bit apb_reset_active = 1'b1;
  int apb_resets = 0;
  longint apb_latency_min = 1000000;

  always @(posedge apb_pclk) begin
    pclk_cycle = pclk_cycle + 1;

    // Reset the APB side
    if (apb_reset_request > 0) begin
      apb_presetn <= 1'b0;
      apb_reset_countdown = apb_reset_request;
      apb_reset_request = 0;
      apb_reset_active = 1'b1;
      apb_resets++;
      if (apb_current >= 0) begin
        apb_accesses[apb_current].dropped = 1'b1;
        apb_accesses[apb_current].done = 1'b1;
        apb_current = -1;
      end
      apb_phase = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (apb_reset_active) begin
      apb_reset_countdown--;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_reset_countdown <= 0) begin
        apb_presetn <= 1'b1;
        apb_reset_active = 1'b0;
        apb_start_next();
      end
    end else begin
      case (apb_phase)
        0: apb_start_next();
        1: begin
          apb_penable <= 1'b1;
          apb_phase = 2;
          apb_accesses[apb_current].start_pclk = pclk_cycle;
        end
        default: begin
          if ($isunknown(apb_pready)) fail("APB ready unknown in the access phase");
          if (apb_pready === 1'b1) begin
            apb_accesses[apb_current].rdata = apb_prdata;
            apb_accesses[apb_current].slverr = apb_pslverr;
            apb_accesses[apb_current].done = 1'b1;
            apb_accesses[apb_current].pclk_cycles = pclk_cycle - apb_accesses[apb_current].start_pclk;
            if (apb_accesses[apb_current].pclk_cycles < apb_latency_min)
              apb_latency_min = apb_accesses[apb_current].pclk_cycles;
            apb_current = -1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_phase = 0;
            apb_start_next();
          end else if (pclk_cycle - apb_accesses[apb_current].start_pclk > APB_TIMEOUT_PCLK) begin
            fail($sformatf("APB access to %h has no ready after %0d cycles", apb_accesses[apb_current].address,
                           APB_TIMEOUT_PCLK));
            apb_accesses[apb_current].dropped = 1'b1;
            apb_accesses[apb_current].done = 1'b1;
            apb_current = -1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_phase = 0;
          end
        end
      endcase
    end
  end

  function automatic void apb_start_next();
    if (apb_queue.size() == 0) return;
    apb_current = apb_queue.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_accesses[apb_current].write;
    apb_paddr <= apb_accesses[apb_current].address;
    apb_pwdata <= apb_accesses[apb_current].wdata;
    apb_phase = 1;
  endfunction

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] wdata);
    apb_access_t access;
    int number = apb_next;
    apb_next++;
    access.write = write;
    access.address = address;
    access.wdata = wdata;
    access.rdata = '0;
    access.slverr = 0;
    access.done = 0;
    access.dropped = 0;
    access.start_pclk = 0;
    access.pclk_cycles = 0;
    apb_accesses[number] = access;
    apb_queue.push_back(number);
    return number;
  endfunction

  task automatic apb_wait(int number);
    while (!apb_accesses[number].done) @(posedge apb_pclk);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit slverr);
    int number = apb_post(1'b0, address, '0);
    apb_wait(number);
    data = apb_accesses[number].rdata;
    slverr = apb_accesses[number].slverr;
    if (apb_accesses[number].dropped) fail($sformatf("APB read of %h was dropped", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit slverr);
    int number = apb_post(1'b1, address, data);
    apb_wait(number);
    slverr = apb_accesses[number].slverr;
    if (apb_accesses[number].dropped) fail($sformatf("APB write of %h was dropped", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr) fail($sformatf("APB read of %s (%h) has slverr", what, address));
    if ((data & mask) !== (value & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", what, data, value, mask));
  endtask

  task automatic apb_write_ok(logic [11:0] address, logic [31:0] data);
    bit slverr;
    apb_write(address, data, slverr);
    if (slverr) fail($sformatf("APB write of %h to %h has slverr", data, address));
  endtask

  function automatic logic [11:0] counter_address(int bank, int counter);
    return 12'(REG_COUNTERS + 32 * bank + 4 * counter);
  endfunction

  task automatic read_counter(int bank, int counter, output logic [31:0] value);
    bit slverr;
    apb_read(counter_address(bank, counter), value, slverr);
    if (slverr) fail($sformatf("counter %0d of bank %0d reads with slverr", counter, bank));
  endtask

  // Clock-side waits
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clk_reset(int length);
    reset_request = length;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
  endtask

  task automatic wait_reset_done();
    while (reset_active) @(posedge clk);
  endtask

  task automatic apb_reset(int length);
    apb_reset_request = length;
    @(posedge apb_pclk);
    while (apb_reset_request != 0) @(posedge apb_pclk);
  endtask

  task automatic wait_ready();
    wait_reset_done();
    while (!cluster_ready) @(posedge clk);
    clocks(2);
  endtask

  function automatic bit quiet();
    return requests.num() == 0 && held_requests.size() == 0 && held_acks.size() == 0 && axi_idle() &&
           wd_queue[0].size() == 0 && wd_queue[1].size() == 0;
  endfunction

  task automatic wait_quiet(int limit = 40000);
    int waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic has not drained after %0d cycles (%0d requests, %0d held, AXI idle %0d)", limit,
                       requests.num(), held_requests.size(), axi_idle()));
        foreach (requests[ticket])
          progress($sformatf("  left: opcode %0d agent %0d line %h port %0d id %0d state %0d", requests[ticket].opcode,
                             requests[ticket].agent, requests[ticket].line, requests[ticket].port, requests[ticket].id,
                             requests[ticket].state));
        drop_stuck();
        return;
      end
    end
    clocks(4);
  endtask

  // Give up on stuck traffic so that the run can report and finish
  function automatic void drop_stuck();
    requests.delete();
    held_requests.delete();
    held_acks.delete();
    for (int port = 0; port < 2; port++) begin
      port_queue[port].delete();
      wd_queue[port].delete();
      for (int id = 0; id < 256; id++) begin
        outstanding[port][id] = -1;
        id_busy[port][id] = 0;
      end
    end
    agent_busy.delete();
    axi_reads.delete();
    axi_responses.delete();
  endfunction

  task automatic wait_ticket(int ticket, int limit = 40000);
    int waited = 0;
    while (requests.exists(ticket)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request of line %h has not completed", requests[ticket].line));
        return;
      end
    end
  endtask

  task automatic access(logic [2:0] opcode, logic [3:0] agent, logic [33:0] line, bit port);
    int ticket = issue(opcode, agent, line, port, 0);
    wait_ticket(ticket);
  endtask

  // Addresses
  function automatic logic [33:0] make_line(int bank, int directory_set, int directory_tag);
    logic [33:0] line;
    line[1:0] = bank[1:0];
    line[9:2] = directory_set[7:0];
    line[33:10] = directory_tag[23:0];
    return line;
  endfunction

  int fresh_tag = 24'h000100;

  function automatic logic [33:0] fresh_line(int bank);
    fresh_tag++;
    return make_line(bank, fresh_tag % 256, 24'h001000 + fresh_tag / 256);
  endfunction

  // Counter checks
  task automatic clear_counters();
    wait_quiet();
    apb_write_ok(REG_CONTROL, 32'h3);
    clocks(8);
    zero_port_counts();
  endtask

  task automatic check_counter(int bank, int counter, int expected, string what);
    logic [31:0] value;
    read_counter(bank, counter, value);
    if (value !== expected[31:0])
      fail($sformatf("bank %0d %s counter reads %0d, expected %0d", bank, what, value, expected));
  endtask

  // Counters that the ports show exactly under any traffic
  task automatic check_port_counters();
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      check_counter(bank, CNT_LOOKUP, count_requests[bank], "lookup");
      check_counter(bank, CNT_RETRY, count_retry[bank], "retry");
      check_counter(bank, CNT_BACK_INVALIDATE, count_snoops[bank], "back-invalidation");
      check_counter(bank, CNT_CORRECTED, 0, "corrected error");
    end
    apb_expect(REG_ECC_LOG, 32'h8000_0000, 32'h0, "ECC_LOG valid bit");
  endtask

  // Bound hits and misses by the port events
  // Every read lookup is a hit or a miss, and a replay after a refetch may count a second time.
  // A retried read, or one that meets another request of its line, counts a miss at each lookup,
  // so misses lie between the DRAM reads and the DRAM reads plus those lookups.
  task automatic check_read_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] refetches;
    check_port_counters();
    for (int bank = 0; bank < 4; bank++) begin
      read_counter(bank, CNT_HIT, hits);
      read_counter(bank, CNT_MISS, misses);
      read_counter(bank, CNT_REFETCH, refetches);
      progress($sformatf("bank %0d: %0d read lookups, %0d hits, %0d misses, %0d DRAM reads, %0d retried, %0d overlapping",
                         bank, count_read_lookups[bank], hits, misses, count_reads[bank], count_read_retries[bank],
                         count_overlap_reads[bank]));
      if (hits + misses < count_read_lookups[bank] || hits + misses > count_read_lookups[bank] + refetches)
        fail($sformatf("bank %0d hits %0d and misses %0d do not add up to its %0d read lookups (%0d refetches)", bank, hits,
                       misses, count_read_lookups[bank], refetches));
      if (misses < count_reads[bank])
        fail($sformatf("bank %0d miss counter reads %0d, below its %0d DRAM reads", bank, misses, count_reads[bank]));
      if (misses > count_reads[bank] + count_read_retries[bank] + count_overlap_reads[bank] + refetches)
        fail($sformatf("bank %0d miss counter reads %0d, above %0d DRAM reads, %0d retried and %0d overlapping reads", bank,
                       misses, count_reads[bank], count_read_retries[bank], count_overlap_reads[bank]));
      if (hits < count_quick_data[bank])
        fail($sformatf("bank %0d hit counter reads %0d, below its %0d DATA responses within the hit latency", bank, hits,
                       count_quick_data[bank]));
    end
  endtask

  // Read hit and miss counters of one bank
  task automatic read_hits_misses(int bank, output logic [31:0] hits, output logic [31:0] misses);
    read_counter(bank, CNT_HIT, hits);
    read_counter(bank, CNT_MISS, misses);
  endtask

  // Latency probe: one request alone in the cluster
  task automatic probe(logic [3:0] agent, logic [33:0] line, bit port, output longint latency);
    int ticket;
    wait_quiet();
    clocks(24);
    ticket = issue(OP_RD_SHARED, agent, line, port, 0);
    wait_ticket(ticket);
    latency = last_latency;
    clocks(4);
  endtask

  `include "slc_tb_case.svh"
  `include "slc_tb_races.svh"
  `include "slc_tb_tests.svh"
  `include "slc_tb_entries.svh"
  `include "slc_tb_replays.svh"
  `include "slc_tb_repairs.svh"

  // Clock generation
  // The periods come from plusargs, so the delays are not constants.
  /* verilator lint_off ZERODLY */
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_phase_ns);
    forever #(pclk_half_ns) apb_pclk = ~apb_pclk;
  end
  /* verilator lint_on ZERODLY */

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
      $fatal(1, "BENCH FAIL");
    end
  end

  // Sequencer
  initial begin
    for (int port = 0; port < 2; port++) begin
      presented[port] = -1;
      wd_presenting[port] = 0;
      beat_pending[port] = 0;
      beat_ticket[port] = 0;
      id_cursor[port] = 0;
      stream_beats[port] = 0;
      for (int id = 0; id < 256; id++) begin
        outstanding[port][id] = -1;
        id_busy[port][id] = 0;
      end
    end
    for (int id = 0; id < 256; id++) begin
      snoop_busy[id] = 0;
      read_id_busy[id] = 0;
    end
    zero_port_counts();
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1357_9BDF);
    if (random_state == 0) random_state = 32'h1;
    pclk_phase_ns = 0.1 + (roll(9000) / 1000.0);
    $display("[0] test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
    wait_quiet();
    clocks(16);
    if (fail_count > 0) begin
      $display("BENCH FAIL test %s: %0d failures", test_name, fail_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("[%0d] test %s done: %0d requests completed, %0d snoops, %0d DRAM writes, %0d clk resets, %0d APB resets",
             cycle, test_name, completed_requests, snoop_count, write_count, clk_resets, apb_resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
