// Bank partition

module slc_bank
  import slc_pkg::SPILL_TRACKERS, slc_pkg::SPILL_SLOT_BASE, slc_pkg::LOCAL_LINE_BITS, slc_pkg::CACHE_SET_BITS,
         slc_pkg::DIR_SET_BITS, slc_pkg::DIR_TAG_BITS, slc_pkg::PARTIAL_TAG_BITS, slc_pkg::RECORD_BITS,
         slc_pkg::RECORD_DATA_BITS, slc_pkg::EVENT_BITS, slc_pkg::EVENT_BACK_INVALIDATE, slc_pkg::CMD_OP_LSB,
         slc_pkg::CMD_WR_BACK;
#(
  parameter int TRANSACTION_ENTRIES = slc_pkg::TRANSACTION_ENTRIES
) (
  input logic clk,
  input logic scan_en,
  input logic test_mode,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input logic wi_l0_cmd_valid,
  input logic [63:0] wi_l0_cmd,
  input logic wi_l0_data_valid,
  input logic [255:0] wi_l0_data,
  input logic wi_l0_data_fill,
  input logic [5:0] wi_l0_data_slot,
  input logic wi_l0_data_beat,
  input logic wi_l0_credit_memory,
  input logic wi_l0_credit_snoop,
  input logic wi_l0_credit_writeback,
  input logic wi_l0_rst_n,
  input logic wi_l1_cmd_valid,
  input logic [63:0] wi_l1_cmd,
  input logic wi_l1_data_valid,
  input logic [255:0] wi_l1_data,
  input logic wi_l1_data_fill,
  input logic [5:0] wi_l1_data_slot,
  input logic wi_l1_data_beat,
  input logic wi_l1_credit_memory,
  input logic wi_l1_credit_snoop,
  input logic wi_l1_credit_writeback,
  input logic wi_l1_rst_n,
  input logic wi_l2_cmd_valid,
  input logic [63:0] wi_l2_cmd,
  input logic wi_l2_data_valid,
  input logic [255:0] wi_l2_data,
  input logic wi_l2_data_fill,
  input logic [5:0] wi_l2_data_slot,
  input logic wi_l2_data_beat,
  input logic wi_l2_credit_memory,
  input logic wi_l2_credit_snoop,
  input logic wi_l2_credit_writeback,
  input logic wi_l2_rst_n,
  input logic wi_l3_cmd_valid,
  input logic [63:0] wi_l3_cmd,
  input logic wi_l3_data_valid,
  input logic [255:0] wi_l3_data,
  input logic wi_l3_data_fill,
  input logic [5:0] wi_l3_data_slot,
  input logic wi_l3_data_beat,
  input logic wi_l3_credit_memory,
  input logic wi_l3_credit_snoop,
  input logic wi_l3_credit_writeback,
  input logic wi_l3_rst_n,
  output logic wo_l0_rsp_valid,
  output logic [2:0] wo_l0_rsp_kind,
  output logic wo_l0_rsp_port,
  output logic [7:0] wo_l0_rsp_id,
  output logic wo_l0_rsp_beat,
  output logic [255:0] wo_l0_rsp_data,
  output logic wo_l0_mem_valid,
  output logic wo_l0_mem_write,
  output logic [31:0] wo_l0_mem_line,
  output logic [5:0] wo_l0_mem_slot,
  output logic wo_l0_snp_valid,
  output logic [31:0] wo_l0_snp_line,
  output logic [15:0] wo_l0_snp_targets,
  output logic [5:0] wo_l0_snp_slot,
  output logic wo_l0_credit,
  output logic [1:0] wo_l0_return_request,
  output logic wo_l0_victim_request,
  output logic wo_l0_ready,
  output logic [8:0] wo_l0_event,
  output logic [10:0] wo_l0_ecc_record,
  output logic wo_l1_rsp_valid,
  output logic [2:0] wo_l1_rsp_kind,
  output logic wo_l1_rsp_port,
  output logic [7:0] wo_l1_rsp_id,
  output logic wo_l1_rsp_beat,
  output logic [255:0] wo_l1_rsp_data,
  output logic wo_l1_mem_valid,
  output logic wo_l1_mem_write,
  output logic [31:0] wo_l1_mem_line,
  output logic [5:0] wo_l1_mem_slot,
  output logic wo_l1_snp_valid,
  output logic [31:0] wo_l1_snp_line,
  output logic [15:0] wo_l1_snp_targets,
  output logic [5:0] wo_l1_snp_slot,
  output logic wo_l1_credit,
  output logic [1:0] wo_l1_return_request,
  output logic wo_l1_victim_request,
  output logic wo_l1_ready,
  output logic [8:0] wo_l1_event,
  output logic [10:0] wo_l1_ecc_record,
  output logic wo_l2_rsp_valid,
  output logic [2:0] wo_l2_rsp_kind,
  output logic wo_l2_rsp_port,
  output logic [7:0] wo_l2_rsp_id,
  output logic wo_l2_rsp_beat,
  output logic [255:0] wo_l2_rsp_data,
  output logic wo_l2_mem_valid,
  output logic wo_l2_mem_write,
  output logic [31:0] wo_l2_mem_line,
  output logic [5:0] wo_l2_mem_slot,
  output logic wo_l2_snp_valid,
  output logic [31:0] wo_l2_snp_line,
  output logic [15:0] wo_l2_snp_targets,
  output logic [5:0] wo_l2_snp_slot,
  output logic wo_l2_credit,
  output logic [1:0] wo_l2_return_request,
  output logic wo_l2_victim_request,
  output logic wo_l2_ready,
  output logic [8:0] wo_l2_event,
  output logic [10:0] wo_l2_ecc_record,
  output logic wo_l3_rsp_valid,
  output logic [2:0] wo_l3_rsp_kind,
  output logic wo_l3_rsp_port,
  output logic [7:0] wo_l3_rsp_id,
  output logic wo_l3_rsp_beat,
  output logic [255:0] wo_l3_rsp_data,
  output logic wo_l3_mem_valid,
  output logic wo_l3_mem_write,
  output logic [31:0] wo_l3_mem_line,
  output logic [5:0] wo_l3_mem_slot,
  output logic wo_l3_snp_valid,
  output logic [31:0] wo_l3_snp_line,
  output logic [15:0] wo_l3_snp_targets,
  output logic [5:0] wo_l3_snp_slot,
  output logic wo_l3_credit,
  output logic [1:0] wo_l3_return_request,
  output logic wo_l3_victim_request,
  output logic wo_l3_ready,
  output logic [8:0] wo_l3_event,
  output logic [10:0] wo_l3_ecc_record,
  output logic eo_l0_cmd_valid,
  output logic [63:0] eo_l0_cmd,
  output logic eo_l0_data_valid,
  output logic [255:0] eo_l0_data,
  output logic eo_l0_data_fill,
  output logic [5:0] eo_l0_data_slot,
  output logic eo_l0_data_beat,
  output logic eo_l0_credit_memory,
  output logic eo_l0_credit_snoop,
  output logic eo_l0_credit_writeback,
  output logic eo_l0_rst_n,
  output logic eo_l1_cmd_valid,
  output logic [63:0] eo_l1_cmd,
  output logic eo_l1_data_valid,
  output logic [255:0] eo_l1_data,
  output logic eo_l1_data_fill,
  output logic [5:0] eo_l1_data_slot,
  output logic eo_l1_data_beat,
  output logic eo_l1_credit_memory,
  output logic eo_l1_credit_snoop,
  output logic eo_l1_credit_writeback,
  output logic eo_l1_rst_n,
  output logic eo_l2_cmd_valid,
  output logic [63:0] eo_l2_cmd,
  output logic eo_l2_data_valid,
  output logic [255:0] eo_l2_data,
  output logic eo_l2_data_fill,
  output logic [5:0] eo_l2_data_slot,
  output logic eo_l2_data_beat,
  output logic eo_l2_credit_memory,
  output logic eo_l2_credit_snoop,
  output logic eo_l2_credit_writeback,
  output logic eo_l2_rst_n,
  input logic ei_l0_rsp_valid,
  input logic [2:0] ei_l0_rsp_kind,
  input logic ei_l0_rsp_port,
  input logic [7:0] ei_l0_rsp_id,
  input logic ei_l0_rsp_beat,
  input logic [255:0] ei_l0_rsp_data,
  input logic ei_l0_mem_valid,
  input logic ei_l0_mem_write,
  input logic [31:0] ei_l0_mem_line,
  input logic [5:0] ei_l0_mem_slot,
  input logic ei_l0_snp_valid,
  input logic [31:0] ei_l0_snp_line,
  input logic [15:0] ei_l0_snp_targets,
  input logic [5:0] ei_l0_snp_slot,
  input logic ei_l0_credit,
  input logic [1:0] ei_l0_return_request,
  input logic ei_l0_victim_request,
  input logic ei_l0_ready,
  input logic [8:0] ei_l0_event,
  input logic [10:0] ei_l0_ecc_record,
  input logic ei_l1_rsp_valid,
  input logic [2:0] ei_l1_rsp_kind,
  input logic ei_l1_rsp_port,
  input logic [7:0] ei_l1_rsp_id,
  input logic ei_l1_rsp_beat,
  input logic [255:0] ei_l1_rsp_data,
  input logic ei_l1_mem_valid,
  input logic ei_l1_mem_write,
  input logic [31:0] ei_l1_mem_line,
  input logic [5:0] ei_l1_mem_slot,
  input logic ei_l1_snp_valid,
  input logic [31:0] ei_l1_snp_line,
  input logic [15:0] ei_l1_snp_targets,
  input logic [5:0] ei_l1_snp_slot,
  input logic ei_l1_credit,
  input logic [1:0] ei_l1_return_request,
  input logic ei_l1_victim_request,
  input logic ei_l1_ready,
  input logic [8:0] ei_l1_event,
  input logic [10:0] ei_l1_ecc_record,
  input logic ei_l2_rsp_valid,
  input logic [2:0] ei_l2_rsp_kind,
  input logic ei_l2_rsp_port,
  input logic [7:0] ei_l2_rsp_id,
  input logic ei_l2_rsp_beat,
  input logic [255:0] ei_l2_rsp_data,
  input logic ei_l2_mem_valid,
  input logic ei_l2_mem_write,
  input logic [31:0] ei_l2_mem_line,
  input logic [5:0] ei_l2_mem_slot,
  input logic ei_l2_snp_valid,
  input logic [31:0] ei_l2_snp_line,
  input logic [15:0] ei_l2_snp_targets,
  input logic [5:0] ei_l2_snp_slot,
  input logic ei_l2_credit,
  input logic [1:0] ei_l2_return_request,
  input logic ei_l2_victim_request,
  input logic ei_l2_ready,
  input logic [8:0] ei_l2_event,
  input logic [10:0] ei_l2_ecc_record
);

  // Keep one table entry beyond the sizing for WR_BACK, so that reads can hold all of the others
  localparam int ENTRIES = TRANSACTION_ENTRIES + 1;
  localparam int DEP_BITS = ENTRIES + SPILL_TRACKERS;

  // Scan is stitched in the layout
  assign scan_out = '0;

  // Register the own reset before it fans out
  logic rst_n;
  always_ff @(posedge clk) begin
    rst_n <= wi_l0_rst_n;
  end

  // Clear tags and directory after reset
  logic [8:0] clear_count;
  logic clearing;
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  assign clearing = !clear_count[8];
  assign ready = clear_count[8];

  // Raise the ready pin from a register of its own, in step with clear_count[8]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_l0_ready <= 1'b0;
    end else if (clearing) begin
      wo_l0_ready <= &clear_count[7:0];
    end
  end

  // Eastbound stations, lane K+1 in, lane K out
  logic [2:0] lane_rst_n;

  slc_bank_station_east u_east0 (
    .clk(clk), .scan_en(scan_en),
    .in_cmd_valid(wi_l1_cmd_valid), .in_cmd(wi_l1_cmd), .in_data_valid(wi_l1_data_valid), .in_data(wi_l1_data),
    .in_data_fill(wi_l1_data_fill), .in_data_slot(wi_l1_data_slot), .in_data_beat(wi_l1_data_beat),
    .in_credit_memory(wi_l1_credit_memory), .in_credit_snoop(wi_l1_credit_snoop),
    .in_credit_writeback(wi_l1_credit_writeback), .in_rst_n(wi_l1_rst_n),
    .out_cmd_valid(eo_l0_cmd_valid), .out_cmd(eo_l0_cmd), .out_data_valid(eo_l0_data_valid), .out_data(eo_l0_data),
    .out_data_fill(eo_l0_data_fill), .out_data_slot(eo_l0_data_slot), .out_data_beat(eo_l0_data_beat),
    .out_credit_memory(eo_l0_credit_memory), .out_credit_snoop(eo_l0_credit_snoop),
    .out_credit_writeback(eo_l0_credit_writeback), .out_rst_n(eo_l0_rst_n), .station_rst_n(lane_rst_n[0])
  );

  slc_bank_station_east u_east1 (
    .clk(clk), .scan_en(scan_en),
    .in_cmd_valid(wi_l2_cmd_valid), .in_cmd(wi_l2_cmd), .in_data_valid(wi_l2_data_valid), .in_data(wi_l2_data),
    .in_data_fill(wi_l2_data_fill), .in_data_slot(wi_l2_data_slot), .in_data_beat(wi_l2_data_beat),
    .in_credit_memory(wi_l2_credit_memory), .in_credit_snoop(wi_l2_credit_snoop),
    .in_credit_writeback(wi_l2_credit_writeback), .in_rst_n(wi_l2_rst_n),
    .out_cmd_valid(eo_l1_cmd_valid), .out_cmd(eo_l1_cmd), .out_data_valid(eo_l1_data_valid), .out_data(eo_l1_data),
    .out_data_fill(eo_l1_data_fill), .out_data_slot(eo_l1_data_slot), .out_data_beat(eo_l1_data_beat),
    .out_credit_memory(eo_l1_credit_memory), .out_credit_snoop(eo_l1_credit_snoop),
    .out_credit_writeback(eo_l1_credit_writeback), .out_rst_n(eo_l1_rst_n), .station_rst_n(lane_rst_n[1])
  );

  slc_bank_station_east u_east2 (
    .clk(clk), .scan_en(scan_en),
    .in_cmd_valid(wi_l3_cmd_valid), .in_cmd(wi_l3_cmd), .in_data_valid(wi_l3_data_valid), .in_data(wi_l3_data),
    .in_data_fill(wi_l3_data_fill), .in_data_slot(wi_l3_data_slot), .in_data_beat(wi_l3_data_beat),
    .in_credit_memory(wi_l3_credit_memory), .in_credit_snoop(wi_l3_credit_snoop),
    .in_credit_writeback(wi_l3_credit_writeback), .in_rst_n(wi_l3_rst_n),
    .out_cmd_valid(eo_l2_cmd_valid), .out_cmd(eo_l2_cmd), .out_data_valid(eo_l2_data_valid), .out_data(eo_l2_data),
    .out_data_fill(eo_l2_data_fill), .out_data_slot(eo_l2_data_slot), .out_data_beat(eo_l2_data_beat),
    .out_credit_memory(eo_l2_credit_memory), .out_credit_snoop(eo_l2_credit_snoop),
    .out_credit_writeback(eo_l2_credit_writeback), .out_rst_n(eo_l2_rst_n), .station_rst_n(lane_rst_n[2])
  );

  // Westbound stations, lane K in, lane K+1 out, each on the reset of eastbound lane K+1
  slc_bank_station_west u_west0 (
    .clk(clk), .scan_en(scan_en), .rst_n(lane_rst_n[0]),
    .in_rsp_valid(ei_l0_rsp_valid), .in_rsp_kind(ei_l0_rsp_kind), .in_rsp_port(ei_l0_rsp_port), .in_rsp_id(ei_l0_rsp_id),
    .in_rsp_beat(ei_l0_rsp_beat), .in_rsp_data(ei_l0_rsp_data), .in_mem_valid(ei_l0_mem_valid), .in_mem_write(ei_l0_mem_write),
    .in_mem_line(ei_l0_mem_line), .in_mem_slot(ei_l0_mem_slot), .in_snp_valid(ei_l0_snp_valid), .in_snp_line(ei_l0_snp_line),
    .in_snp_targets(ei_l0_snp_targets), .in_snp_slot(ei_l0_snp_slot), .in_credit(ei_l0_credit),
    .in_return_request(ei_l0_return_request), .in_victim_request(ei_l0_victim_request), .in_ready(ei_l0_ready),
    .in_event(ei_l0_event), .in_ecc_record(ei_l0_ecc_record),
    .out_rsp_valid(wo_l1_rsp_valid), .out_rsp_kind(wo_l1_rsp_kind), .out_rsp_port(wo_l1_rsp_port), .out_rsp_id(wo_l1_rsp_id),
    .out_rsp_beat(wo_l1_rsp_beat), .out_rsp_data(wo_l1_rsp_data), .out_mem_valid(wo_l1_mem_valid), .out_mem_write(wo_l1_mem_write),
    .out_mem_line(wo_l1_mem_line), .out_mem_slot(wo_l1_mem_slot), .out_snp_valid(wo_l1_snp_valid), .out_snp_line(wo_l1_snp_line),
    .out_snp_targets(wo_l1_snp_targets), .out_snp_slot(wo_l1_snp_slot), .out_credit(wo_l1_credit),
    .out_return_request(wo_l1_return_request), .out_victim_request(wo_l1_victim_request), .out_ready(wo_l1_ready),
    .out_event(wo_l1_event), .out_ecc_record(wo_l1_ecc_record)
  );

  slc_bank_station_west u_west1 (
    .clk(clk), .scan_en(scan_en), .rst_n(lane_rst_n[1]),
    .in_rsp_valid(ei_l1_rsp_valid), .in_rsp_kind(ei_l1_rsp_kind), .in_rsp_port(ei_l1_rsp_port), .in_rsp_id(ei_l1_rsp_id),
    .in_rsp_beat(ei_l1_rsp_beat), .in_rsp_data(ei_l1_rsp_data), .in_mem_valid(ei_l1_mem_valid), .in_mem_write(ei_l1_mem_write),
    .in_mem_line(ei_l1_mem_line), .in_mem_slot(ei_l1_mem_slot), .in_snp_valid(ei_l1_snp_valid), .in_snp_line(ei_l1_snp_line),
    .in_snp_targets(ei_l1_snp_targets), .in_snp_slot(ei_l1_snp_slot), .in_credit(ei_l1_credit),
    .in_return_request(ei_l1_return_request), .in_victim_request(ei_l1_victim_request), .in_ready(ei_l1_ready),
    .in_event(ei_l1_event), .in_ecc_record(ei_l1_ecc_record),
    .out_rsp_valid(wo_l2_rsp_valid), .out_rsp_kind(wo_l2_rsp_kind), .out_rsp_port(wo_l2_rsp_port), .out_rsp_id(wo_l2_rsp_id),
    .out_rsp_beat(wo_l2_rsp_beat), .out_rsp_data(wo_l2_rsp_data), .out_mem_valid(wo_l2_mem_valid), .out_mem_write(wo_l2_mem_write),
    .out_mem_line(wo_l2_mem_line), .out_mem_slot(wo_l2_mem_slot), .out_snp_valid(wo_l2_snp_valid), .out_snp_line(wo_l2_snp_line),
    .out_snp_targets(wo_l2_snp_targets), .out_snp_slot(wo_l2_snp_slot), .out_credit(wo_l2_credit),
    .out_return_request(wo_l2_return_request), .out_victim_request(wo_l2_victim_request), .out_ready(wo_l2_ready),
    .out_event(wo_l2_event), .out_ecc_record(wo_l2_ecc_record)
  );

  slc_bank_station_west u_west2 (
    .clk(clk), .scan_en(scan_en), .rst_n(lane_rst_n[2]),
    .in_rsp_valid(ei_l2_rsp_valid), .in_rsp_kind(ei_l2_rsp_kind), .in_rsp_port(ei_l2_rsp_port), .in_rsp_id(ei_l2_rsp_id),
    .in_rsp_beat(ei_l2_rsp_beat), .in_rsp_data(ei_l2_rsp_data), .in_mem_valid(ei_l2_mem_valid), .in_mem_write(ei_l2_mem_write),
    .in_mem_line(ei_l2_mem_line), .in_mem_slot(ei_l2_mem_slot), .in_snp_valid(ei_l2_snp_valid), .in_snp_line(ei_l2_snp_line),
    .in_snp_targets(ei_l2_snp_targets), .in_snp_slot(ei_l2_snp_slot), .in_credit(ei_l2_credit),
    .in_return_request(ei_l2_return_request), .in_victim_request(ei_l2_victim_request), .in_ready(ei_l2_ready),
    .in_event(ei_l2_event), .in_ecc_record(ei_l2_ecc_record),
    .out_rsp_valid(wo_l3_rsp_valid), .out_rsp_kind(wo_l3_rsp_kind), .out_rsp_port(wo_l3_rsp_port), .out_rsp_id(wo_l3_rsp_id),
    .out_rsp_beat(wo_l3_rsp_beat), .out_rsp_data(wo_l3_rsp_data), .out_mem_valid(wo_l3_mem_valid), .out_mem_write(wo_l3_mem_write),
    .out_mem_line(wo_l3_mem_line), .out_mem_slot(wo_l3_mem_slot), .out_snp_valid(wo_l3_snp_valid), .out_snp_line(wo_l3_snp_line),
    .out_snp_targets(wo_l3_snp_targets), .out_snp_slot(wo_l3_snp_slot), .out_credit(wo_l3_credit),
    .out_return_request(wo_l3_return_request), .out_victim_request(wo_l3_victim_request), .out_ready(wo_l3_ready),
    .out_event(wo_l3_event), .out_ecc_record(wo_l3_ecc_record)
  );

  // Lookup pipeline and table connections
  logic replay_valid;
  logic replay_offered;
  logic [SPILL_TRACKERS-1:0] replay_trackers;
  logic [5:0] replay_entry;
  logic [LOCAL_LINE_BITS-1:0] replay_line;
  logic [1:0] replay_op;
  logic [3:0] replay_source;
  logic [RECORD_DATA_BITS-1:0] replay_record;
  logic replay_record_bad;
  logic [2:0] replay_way;
  logic [7:0] replay_remaining;
  logic replay_deferred;
  logic allocate_deferred;
  logic [ENTRIES-1:0] verdict_pending;
  logic spill_write_waiting;
  logic replay_taken;
  logic tag_lookup_valid;
  logic [CACHE_SET_BITS-1:0] tag_lookup_set;
  logic [255:0] tag_read_data;
  logic [7:0] tag_read_parity;
  logic dir_read_valid;
  logic [DIR_SET_BITS-1:0] dir_read_set;
  logic [8*RECORD_BITS-1:0] dir_read_data;
  logic [8*6-1:0] dir_read_syndrome;
  logic [7:0] dir_read_overall;
  logic dir_read_from_macro;
  logic dir_write_valid;
  logic [DIR_SET_BITS-1:0] dir_write_set;
  logic [8*RECORD_BITS-1:0] dir_write_data;
  logic dir_write_retired;
  logic dir_write_replay;
  logic dir_replay_retired;
  logic [7:0] hit_first_ways;
  logic [CACHE_SET_BITS-1:0] hit_first_set;
  logic [7:0] hit_second_ways;
  logic [CACHE_SET_BITS-1:0] hit_second_set;
  logic [255:0] hit_data;
  logic plru_touch_valid;
  logic [CACHE_SET_BITS-1:0] plru_touch_set;
  logic [2:0] plru_touch_way;
  logic response_read;
  logic [5:0] response_slot;
  logic response_beat;
  logic [255:0] fill_data;
  logic [LOCAL_LINE_BITS-1:0] match_line;
  logic match_valid;
  logic [DEP_BITS-1:0] table_match;
  logic [DEP_BITS-1:0] entry_freed;
  logic ack_valid;
  logic [5:0] ack_slot;
  logic ack_data;
  logic ack_pending;
  logic return_pop;
  logic return_pop_port;
  logic [5:0] return_entry;
  logic [1:0] return_kind;
  logic [7:0] return_id;
  logic return_present;
  logic [3:0] join_source;
  logic [LOCAL_LINE_BITS-1:0] join_line;
  logic [SPILL_TRACKERS-1:0] join_trackers;
  logic [ENTRIES-1:0] entry_joinable;
  logic [SPILL_TRACKERS-1:0] tracker_joinable;
  logic allocate_candidate_valid;
  logic [5:0] allocate_candidate;
  logic hold_candidate_valid;
  logic [5:0] hold_candidate;
  logic hold_valid;
  logic release_valid;
  logic [5:0] release_slot;
  logic allocate_valid;
  logic allocate_replay;
  logic [5:0] allocate_entry;
  logic [ENTRIES-1:0] allocate_onehot;
  logic [1:0] allocate_op;
  logic allocate_port;
  logic [7:0] allocate_id;
  logic [3:0] allocate_source;
  logic [LOCAL_LINE_BITS-1:0] allocate_line;
  logic [DEP_BITS-1:0] allocate_deps;
  logic allocate_refetch;
  logic [2:0] allocate_refetch_way;
  logic [7:0] allocate_refetch_remaining;
  logic [15:0] allocate_targets;
  logic allocate_late;
  logic [1:0] allocate_kind;
  logic allocate_install;
  logic allocate_data;
  logic allocate_write_spill;
  logic [RECORD_DATA_BITS-1:0] allocate_spill_record;
  logic [ENTRIES-1:0] join_entries;
  logic [5:0] join_writer;
  logic tracker_available;
  logic spill_valid;
  logic [DIR_SET_BITS-1:0] spill_set;
  logic [2:0] spill_way;
  logic [RECORD_DATA_BITS-1:0] spill_record;
  logic spill_occupied;
  logic [PARTIAL_TAG_BITS-1:0] spill_partial;
  logic [2:0] tracker_candidate;
  logic victim_pop;
  logic [5:0] victim_slot;
  logic [LOCAL_LINE_BITS-1:0] victim_line;
  logic mem_request_valid;
  logic [LOCAL_LINE_BITS-1:0] mem_request_line;
  logic [5:0] mem_request_slot;
  logic mem_request_taken;
  logic miss_blocked;
  logic array_starved;
  logic spill_ecc_valid;
  logic spill_ecc_uncorrectable;
  logic [10:0] spill_ecc_record;
  logic spill_ecc_taken;
  logic [EVENT_BITS-1:0] lookup_events;

  // Tracker assignments, of this cycle and the next
  logic assign_valid;
  logic [2:0] assign_tracker;
  logic [LOCAL_LINE_BITS-1:0] assign_line;
  logic [15:0] assign_targets;
  logic assign_next_valid;
  logic [2:0] assign_next_tracker;
  logic [LOCAL_LINE_BITS-1:0] assign_next_line;
  logic [15:0] assign_next_targets;
  logic spill_evicting;
  logic [DIR_SET_BITS-1:0] evict_set;
  logic [2:0] evict_slot;
  logic slot_superseded;
  logic [SPILL_TRACKERS-1:0] tracker_partial_valid;
  logic [SPILL_TRACKERS-1:0] tracker_busy;
  logic [DIR_SET_BITS-1:0] tracker_moving_set [SPILL_TRACKERS];
  logic [DIR_SET_BITS-1:0] victim_set;
  logic [DIR_TAG_BITS-1:0] victim_tags [8];
  logic [7:0] victim_pending;

  slc_bank_lookup #(.ENTRIES(ENTRIES)) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .cmd_valid(wi_l0_cmd_valid),
    .cmd(wi_l0_cmd),
    .replay_valid(replay_valid),
    .replay_offered(replay_offered),
    .replay_trackers(replay_trackers),
    .replay_entry(replay_entry),
    .replay_line(replay_line),
    .replay_op(replay_op),
    .replay_source(replay_source),
    .replay_record(replay_record),
    .replay_record_bad(replay_record_bad),
    .replay_way(replay_way),
    .replay_remaining(replay_remaining),
    .replay_deferred(replay_deferred),
    .replay_taken(replay_taken),
    .tag_lookup_valid(tag_lookup_valid),
    .tag_lookup_set(tag_lookup_set),
    .tag_read_data(tag_read_data),
    .tag_read_parity(tag_read_parity),
    .dir_read_valid(dir_read_valid),
    .dir_read_set(dir_read_set),
    .dir_read_data(dir_read_data),
    .dir_read_syndrome(dir_read_syndrome),
    .dir_read_overall(dir_read_overall),
    .dir_read_from_macro(dir_read_from_macro),
    .dir_write_valid(dir_write_valid),
    .dir_write_replay(dir_write_replay),
    .dir_write_set(dir_write_set),
    .dir_write_data(dir_write_data),
    .dir_write_retired(dir_write_retired),
    .dir_replay_retired(dir_replay_retired),
    .hit_first_ways(hit_first_ways),
    .hit_first_set(hit_first_set),
    .hit_second_ways(hit_second_ways),
    .hit_second_set(hit_second_set),
    .hit_data(hit_data),
    .plru_touch_valid(plru_touch_valid),
    .plru_touch_set(plru_touch_set),
    .plru_touch_way(plru_touch_way),
    .response_read(response_read),
    .response_slot(response_slot),
    .response_beat(response_beat),
    .fill_data(fill_data),
    .match_line(match_line),
    .match_valid(match_valid),
    .table_match(table_match),
    .verdict_pending(verdict_pending),
    .entry_freed(entry_freed),
    .ack_valid(ack_valid),
    .ack_slot(ack_slot),
    .ack_data(ack_data),
    .ack_pending(ack_pending),
    .return_pop(return_pop),
    .return_pop_port(return_pop_port),
    .return_entry(return_entry),
    .return_kind(return_kind),
    .return_id(return_id),
    .return_present(return_present),
    .join_source(join_source),
    .join_line(join_line),
    .joinable({tracker_joinable, entry_joinable}),
    .allocate_candidate_valid(allocate_candidate_valid),
    .allocate_candidate(allocate_candidate),
    .hold_candidate_valid(hold_candidate_valid),
    .hold_candidate(hold_candidate),
    .hold_valid(hold_valid),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .allocate_valid(allocate_valid),
    .allocate_replay(allocate_replay),
    .allocate_entry(allocate_entry),
    .allocate_onehot(allocate_onehot),
    .allocate_op(allocate_op),
    .allocate_port(allocate_port),
    .allocate_id(allocate_id),
    .allocate_source(allocate_source),
    .allocate_line(allocate_line),
    .allocate_deps(allocate_deps),
    .allocate_refetch(allocate_refetch),
    .allocate_deferred(allocate_deferred),
    .allocate_refetch_way(allocate_refetch_way),
    .allocate_refetch_remaining(allocate_refetch_remaining),
    .allocate_targets(allocate_targets),
    .allocate_late(allocate_late),
    .allocate_kind(allocate_kind),
    .allocate_install(allocate_install),
    .allocate_data(allocate_data),
    .allocate_write_spill(allocate_write_spill),
    .allocate_spill_record(allocate_spill_record),
    .join_entries(join_entries),
    .join_trackers(join_trackers),
    .join_writer(join_writer),
    .tracker_available(tracker_available),
    .spill_valid(spill_valid),
    .spill_set(spill_set),
    .spill_way(spill_way),
    .spill_record(spill_record),
    .spill_occupied(spill_occupied),
    .spill_partial(spill_partial),
    .tracker_candidate(tracker_candidate),
    .assign_valid(assign_valid),
    .assign_tracker(assign_tracker),
    .assign_line(assign_line),
    .assign_targets(assign_targets),
    .assign_next_valid(assign_next_valid),
    .assign_next_tracker(assign_next_tracker),
    .assign_next_line(assign_next_line),
    .assign_next_targets(assign_next_targets),
    .spill_evicting(spill_evicting),
    .evict_set(evict_set),
    .tracker_partial_valid(tracker_partial_valid),
    .tracker_busy(tracker_busy),
    .tracker_moving_set(tracker_moving_set),
    .victim_set(victim_set),
    .victim_tags(victim_tags),
    .victim_pending(victim_pending),
    .victim_pop(victim_pop),
    .victim_slot(victim_slot),
    .victim_line(victim_line),
    .mem_request_valid(mem_request_valid),
    .mem_request_line(mem_request_line),
    .mem_request_slot(mem_request_slot),
    .mem_request_taken(mem_request_taken),
    .spill_ecc_valid(spill_ecc_valid),
    .spill_ecc_uncorrectable(spill_ecc_uncorrectable),
    .spill_ecc_record(spill_ecc_record),
    .spill_ecc_taken(spill_ecc_taken),
    .rsp_valid(wo_l0_rsp_valid),
    .rsp_kind(wo_l0_rsp_kind),
    .rsp_port(wo_l0_rsp_port),
    .rsp_id(wo_l0_rsp_id),
    .rsp_beat(wo_l0_rsp_beat),
    .rsp_data(wo_l0_rsp_data),
    .mem_valid(wo_l0_mem_valid),
    .mem_write(wo_l0_mem_write),
    .mem_line(wo_l0_mem_line),
    .mem_slot(wo_l0_mem_slot),
    .credit(wo_l0_credit),
    .credit_hold(array_starved),
    .event_pulse(lookup_events),
    .ecc_record(wo_l0_ecc_record)
  );

  // Table, spill engine and sequencer connections
  logic [SPILL_TRACKERS-1:0] tracker_valid;
  logic [LOCAL_LINE_BITS-1:0] tracker_line [SPILL_TRACKERS];
  logic [SPILL_TRACKERS-1:0] tracker_freed;
  logic [DIR_SET_BITS-1:0] tracker_partial_set [SPILL_TRACKERS];
  logic [PARTIAL_TAG_BITS-1:0] tracker_partial [SPILL_TRACKERS];
  logic probe_valid;
  logic [2:0] probe_tracker;
  logic [SPILL_TRACKERS-1:0] tracker_snoop_request;
  logic [15:0] tracker_targets [SPILL_TRACKERS];
  logic [SPILL_TRACKERS-1:0] tracker_snoop_sent;
  logic [ENTRIES-1:0] entry_op_request;
  logic [ENTRIES-1:0] entry_accept;
  logic [SPILL_TRACKERS-1:0] tracker_op_request;
  logic [SPILL_TRACKERS-1:0] tracker_accept;
  logic [5:0] query_entry;
  logic [1:0] query_kind;
  logic [LOCAL_LINE_BITS-1:0] query_line;
  logic query_dirty;
  logic [2:0] query_way;
  logic [RECORD_DATA_BITS-1:0] query_record;
  logic [2:0] query_tracker;
  logic tracker_install;
  logic [DIR_SET_BITS-1:0] tracker_set;
  logic [2:0] tracker_way;
  logic [RECORD_DATA_BITS-1:0] tracker_record;
  logic [LOCAL_LINE_BITS-1:0] tracker_query_line;
  logic [ENTRIES-1:0] done_entries;
  logic [SPILL_TRACKERS-1:0] done_trackers;
  logic done_hit;
  logic [RECORD_DATA_BITS-1:0] done_record;
  logic done_record_bad;
  logic [LOCAL_LINE_BITS-1:0] probe_line;
  logic [ENTRIES-1:0] probe_match;
  logic trackers_free;
  logic tracker_reserve;
  logic fill_valid;
  logic lane_write_q;
  logic lane_fill_q;
  logic [5:0] lane_slot_q;
  logic lane_beat_q;

  assign fill_valid = lane_write_q && lane_fill_q;

  slc_transaction_table #(.ENTRIES(ENTRIES)) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .match_valid(match_valid),
    .match_line(match_line),
    .table_match(table_match),
    .entry_freed(entry_freed),
    .tracker_valid(tracker_valid),
    .tracker_line(tracker_line),
    .tracker_partial_valid(tracker_partial_valid),
    .tracker_set(tracker_partial_set),
    .tracker_partial(tracker_partial),
    .tracker_freed(tracker_freed),
    .displacing(spill_valid && spill_occupied),
    .displaced_set(spill_set),
    .displaced_partial(spill_partial),
    .displaced_tracker(tracker_candidate),
    .ack_valid(ack_valid),
    .ack_slot(ack_slot),
    .ack_data(ack_data),
    .ack_pending(ack_pending),
    .fill_valid(fill_valid),
    .fill_slot(lane_slot_q),
    .fill_beat(lane_beat_q),
    .return_pop(return_pop),
    .return_pop_port(return_pop_port),
    .return_entry(return_entry),
    .return_kind(return_kind),
    .return_id(return_id),
    .return_present(return_present),
    .return_request(wo_l0_return_request),
    .join_source(join_source),
    .join_line(join_line),
    .joinable(entry_joinable),
    .join_entries(join_entries),
    .join_writer(join_writer),
    .allocate_candidate_valid(allocate_candidate_valid),
    .allocate_candidate(allocate_candidate),
    .hold_candidate_valid(hold_candidate_valid),
    .hold_candidate(hold_candidate),
    .hold_valid(hold_valid),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .allocate_valid(allocate_valid),
    .allocate_replay(allocate_replay),
    .allocate_entry(allocate_entry),
    .allocate_onehot(allocate_onehot),
    .allocate_op(allocate_op),
    .allocate_port(allocate_port),
    .allocate_id(allocate_id),
    .allocate_source(allocate_source),
    .allocate_line(allocate_line),
    .allocate_deps(allocate_deps),
    .allocate_refetch(allocate_refetch),
    .allocate_deferred(allocate_deferred),
    .allocate_refetch_way(allocate_refetch_way),
    .allocate_refetch_remaining(allocate_refetch_remaining),
    .allocate_targets(allocate_targets),
    .allocate_late(allocate_late),
    .allocate_kind(allocate_kind),
    .allocate_install(allocate_install),
    .allocate_data(allocate_data),
    .allocate_write_spill(allocate_write_spill),
    .allocate_spill_record(allocate_spill_record),
    .replay_valid(replay_valid),
    .replay_offered(replay_offered),
    .replay_trackers(replay_trackers),
    .replay_entry(replay_entry),
    .replay_line(replay_line),
    .replay_op(replay_op),
    .replay_source(replay_source),
    .replay_record(replay_record),
    .replay_record_bad(replay_record_bad),
    .replay_way(replay_way),
    .replay_remaining(replay_remaining),
    .replay_deferred(replay_deferred),
    .replay_taken(replay_taken),
    .verdict_pending(verdict_pending),
    .spill_write_waiting(spill_write_waiting),
    .op_request(entry_op_request),
    .op_accept(entry_accept),
    .query_entry(query_entry),
    .query_kind(query_kind),
    .query_line(query_line),
    .query_dirty(query_dirty),
    .query_way(query_way),
    .query_record(query_record),
    .done_entries(done_entries),
    .done_hit(done_hit),
    .done_record(done_record),
    .done_record_bad(done_record_bad),
    .probe_valid(probe_valid),
    .probe_tracker(probe_tracker),
    .probe_line(probe_line),
    .probe_match(probe_match),
    .evict_set(evict_set),
    .evict_slot(evict_slot),
    .slot_superseded(slot_superseded),
    .victim_set(victim_set),
    .victim_tags(victim_tags),
    .victim_pending(victim_pending),
    .tracker_snoop_request(tracker_snoop_request),
    .tracker_targets(tracker_targets),
    .tracker_snoop_sent(tracker_snoop_sent),
    .credit_snoop(wi_l0_credit_snoop),
    .snp_valid(wo_l0_snp_valid),
    .snp_line(wo_l0_snp_line),
    .snp_targets(wo_l0_snp_targets),
    .snp_slot(wo_l0_snp_slot),
    .credit_memory(wi_l0_credit_memory),
    .miss_blocked(miss_blocked),
    .mem_request_valid(mem_request_valid),
    .mem_request_line(mem_request_line),
    .mem_request_slot(mem_request_slot),
    .mem_request_taken(mem_request_taken)
  );

  slc_spill_engine #(.ENTRIES(ENTRIES)) u_spill (
    .clk(clk),
    .rst_n(rst_n),
    .spill_valid(spill_valid),
    .spill_set(spill_set),
    .spill_way(spill_way),
    .spill_record(spill_record),
    .spill_occupied(spill_occupied),
    .spill_partial(spill_partial),
    .tracker_available(tracker_available),
    .tracker_candidate(tracker_candidate),
    .tracker_valid(tracker_valid),
    .tracker_line(tracker_line),
    .tracker_partial_valid(tracker_partial_valid),
    .tracker_set(tracker_partial_set),
    .tracker_partial(tracker_partial),
    .tracker_freed(tracker_freed),
    .tracker_busy(tracker_busy),
    .tracker_moving_set(tracker_moving_set),
    .entry_freed(entry_freed[ENTRIES-1:0]),
    .join_source(join_source),
    .join_line(join_line),
    .joinable(tracker_joinable),
    .join_trackers(join_trackers),
    .join_writer(join_writer),
    .snoop_request(tracker_snoop_request),
    .snoop_targets(tracker_targets),
    .snoop_sent(tracker_snoop_sent),
    .ack_valid(ack_valid),
    .ack_slot(ack_slot),
    .ack_data(ack_data),
    .ack_pending(ack_pending),
    .op_request(tracker_op_request),
    .op_accept(tracker_accept),
    .query_tracker(query_tracker),
    .query_install(tracker_install),
    .query_set(tracker_set),
    .query_way(tracker_way),
    .query_record(tracker_record),
    .query_line(tracker_query_line),
    .done_trackers(done_trackers),
    .spill_write_waiting(spill_write_waiting),
    .reserve(tracker_reserve),
    .all_free(trackers_free),
    .assign_valid(assign_valid),
    .assign_tracker(assign_tracker),
    .assign_line(assign_line),
    .assign_targets(assign_targets),
    .probe_match(probe_match)
  );

  // Macro ports shared with the sequencer
  logic sequencer_tag_valid;
  logic sequencer_tag_write;
  logic [CACHE_SET_BITS-1:0] sequencer_tag_set;
  logic [255:0] sequencer_tag_data;
  logic sequencer_tag_grant;
  logic sequencer_data_valid;
  logic [2:0] sequencer_data_way;
  logic [CACHE_SET_BITS:0] sequencer_data_address;
  logic sequencer_data_write_low;
  logic sequencer_data_write_high;
  logic [255:0] sequencer_data_write_data;
  logic sequencer_data_grant;
  logic [255:0] sequencer_data_read_data;
  logic sequencer_fill_write;
  logic [5:0] sequencer_fill_write_slot;
  logic sequencer_fill_write_beat;
  logic [255:0] sequencer_fill_write_data;
  logic sequencer_fill_write_grant;
  logic sequencer_fill_read;
  logic [5:0] sequencer_fill_read_slot;
  logic sequencer_fill_read_beat;
  logic sequencer_fill_read_grant;

  slc_bank_sequencer #(.ENTRIES(ENTRIES)) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .entry_request(entry_op_request),
    .entry_accept(entry_accept),
    .tracker_request(tracker_op_request),
    .tracker_accept(tracker_accept),
    .query_entry(query_entry),
    .query_kind(query_kind),
    .query_line(query_line),
    .query_dirty(query_dirty),
    .query_way(query_way),
    .query_record(query_record),
    .query_tracker(query_tracker),
    .tracker_install(tracker_install),
    .tracker_set(tracker_set),
    .tracker_way(tracker_way),
    .tracker_record(tracker_record),
    .tracker_line(tracker_query_line),
    .done_entries(done_entries),
    .done_trackers(done_trackers),
    .done_hit(done_hit),
    .done_record(done_record),
    .done_record_bad(done_record_bad),
    .probe_valid(probe_valid),
    .probe_tracker(probe_tracker),
    .probe_line(probe_line),
    .trackers_free(trackers_free),
    .tracker_reserve(tracker_reserve),
    .assign_valid(assign_valid),
    .assign_tracker(assign_tracker),
    .assign_line(assign_line),
    .assign_targets(assign_targets),
    .assign_next_valid(assign_next_valid),
    .assign_next_tracker(assign_next_tracker),
    .assign_next_line(assign_next_line),
    .assign_next_targets(assign_next_targets),
    .spill_evicting(spill_evicting),
    .evict_set(evict_set),
    .evict_slot(evict_slot),
    .slot_superseded(slot_superseded),
    .tag_valid(sequencer_tag_valid),
    .tag_write(sequencer_tag_write),
    .tag_set(sequencer_tag_set),
    .tag_data(sequencer_tag_data),
    .tag_grant(sequencer_tag_grant),
    .tag_read_data(tag_read_data),
    .data_valid(sequencer_data_valid),
    .data_way(sequencer_data_way),
    .data_address(sequencer_data_address),
    .data_write_low(sequencer_data_write_low),
    .data_write_high(sequencer_data_write_high),
    .data_write_data(sequencer_data_write_data),
    .data_grant(sequencer_data_grant),
    .data_read_data(sequencer_data_read_data),
    .fill_write(sequencer_fill_write),
    .fill_write_slot(sequencer_fill_write_slot),
    .fill_write_beat(sequencer_fill_write_beat),
    .fill_write_data(sequencer_fill_write_data),
    .fill_write_grant(sequencer_fill_write_grant),
    .fill_read(sequencer_fill_read),
    .fill_read_slot(sequencer_fill_read_slot),
    .fill_read_beat(sequencer_fill_read_beat),
    .fill_read_grant(sequencer_fill_read_grant),
    .fill_read_data(fill_data),
    .touch_valid(plru_touch_valid),
    .touch_set(plru_touch_set),
    .touch_way(plru_touch_way),
    .victim_pop(victim_pop),
    .victim_slot(victim_slot),
    .victim_line(victim_line),
    .credit_writeback(wi_l0_credit_writeback),
    .victim_request(wo_l0_victim_request),
    .miss_line(mem_request_line),
    .miss_blocked(miss_blocked),
    .array_starved(array_starved),
    .ecc_valid(spill_ecc_valid),
    .ecc_uncorrectable(spill_ecc_uncorrectable),
    .ecc_record(spill_ecc_record),
    .ecc_taken(spill_ecc_taken)
  );

  slc_directory_array u_directory (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_valid(clearing),
    .clear_set(clear_count[7:0]),
    .read_valid(dir_read_valid),
    .read_set(dir_read_set),
    .read_data(dir_read_data),
    .read_syndrome(dir_read_syndrome),
    .read_overall(dir_read_overall),
    .read_from_macro(dir_read_from_macro),
    .write_valid(dir_write_valid),
    .write_replay(dir_write_replay),
    .write_set(dir_write_set),
    .write_data(dir_write_data),
    .write_retired(dir_write_retired),
    .replay_retired(dir_replay_retired)
  );

  slc_tag_array u_tags (
    .clk(clk),
    .clear_valid(clearing && !clear_count[6] && !clear_count[7]),
    .clear_address(clear_count[5:0]),
    .lookup_valid(tag_lookup_valid),
    .lookup_set(tag_lookup_set),
    .sequencer_valid(sequencer_tag_valid),
    .sequencer_write(sequencer_tag_write),
    .sequencer_set(sequencer_tag_set),
    .sequencer_data(sequencer_tag_data),
    .sequencer_grant(sequencer_tag_grant),
    .read_data(tag_read_data),
    .read_parity(tag_read_parity)
  );

  slc_data_array u_data (
    .clk(clk),
    .hit_first_ways(hit_first_ways),
    .hit_first_set(hit_first_set),
    .hit_second_ways(hit_second_ways),
    .hit_second_set(hit_second_set),
    .hit_data(hit_data),
    .sequencer_valid(sequencer_data_valid),
    .sequencer_way(sequencer_data_way),
    .sequencer_address(sequencer_data_address),
    .sequencer_write_low(sequencer_data_write_low),
    .sequencer_write_high(sequencer_data_write_high),
    .sequencer_data(sequencer_data_write_data),
    .sequencer_grant(sequencer_data_grant),
    .sequencer_read_data(sequencer_data_read_data)
  );

  // Lane beats into the fill buffer
  // Writeback beats carry no slot, so they go to the entry held for the writeback.
  logic writeback_now;
  logic writeback_previous;
  logic [5:0] writeback_slot_previous;
  logic writeback_held_previous;
  logic lane_write;
  logic [5:0] lane_slot;

  assign writeback_now = wi_l0_cmd_valid && (wi_l0_cmd[CMD_OP_LSB +: 4] == CMD_WR_BACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_previous <= 1'b0;
    end else begin
      writeback_previous <= writeback_now;
    end
    writeback_slot_previous <= hold_candidate;
    writeback_held_previous <= hold_valid;
  end

  always_comb begin
    lane_write = wi_l0_data_valid;
    lane_slot = wi_l0_data_slot;
    if (!wi_l0_data_fill && writeback_now && !wi_l0_data_beat) begin
      lane_write = wi_l0_data_valid && hold_valid;
      lane_slot = hold_candidate;
    end else if (!wi_l0_data_fill && writeback_previous && wi_l0_data_beat) begin
      lane_write = wi_l0_data_valid && writeback_held_previous;
      lane_slot = writeback_slot_previous;
    end
  end

  // Register lane beats before the fill buffer, off the own-lane input budget
  logic [255:0] lane_data_q;
  logic lane_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write_q <= 1'b0;
    end else begin
      lane_write_q <= lane_write;
    end
    lane_fill_q <= wi_l0_data_fill;
    lane_slot_q <= lane_slot;
    lane_beat_q <= wi_l0_data_beat;
  end

  slc_clock_gate u_lane_data_gate (
    .clk(clk),
    .enable(lane_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_data_clk)
  );

  always_ff @(posedge lane_data_clk) begin
    lane_data_q <= wi_l0_data;
  end

  slc_fill_buffer u_fill (
    .clk(clk),
    .lane_write(lane_write_q),
    .lane_slot(lane_slot_q),
    .lane_beat(lane_beat_q),
    .lane_data(lane_data_q),
    .sequencer_write(sequencer_fill_write),
    .sequencer_write_slot(sequencer_fill_write_slot),
    .sequencer_write_beat(sequencer_fill_write_beat),
    .sequencer_write_data(sequencer_fill_write_data),
    .sequencer_write_grant(sequencer_fill_write_grant),
    .response_read(response_read),
    .response_slot(response_slot),
    .response_beat(response_beat),
    .sequencer_read(sequencer_fill_read),
    .sequencer_read_slot(sequencer_fill_read_slot),
    .sequencer_read_beat(sequencer_fill_read_beat),
    .sequencer_read_grant(sequencer_fill_read_grant),
    .read_data(fill_data)
  );

  // Own westbound lane
  always_comb begin
    wo_l0_event = lookup_events;
    wo_l0_event[EVENT_BACK_INVALIDATE] = wo_l0_snp_valid;
  end

  // Scan chains are stitched later and test mode acts only through scan_en
  logic unused_test_inputs;
  assign unused_test_inputs = ^{scan_in, test_mode};

endmodule
