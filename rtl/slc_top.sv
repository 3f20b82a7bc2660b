// Cluster top level

module slc_top
  import slc_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic apb_pclk,
  input logic apb_presetn,
  input logic scan_en,
  input logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out,
  input logic up0_req_valid,
  output logic up0_req_ready,
  input logic [127:0] up0_req_payload,
  input logic up0_wd_valid,
  output logic up0_wd_ready,
  input logic [255:0] up0_wd_data,
  output logic up0_rd_valid,
  output logic [1:0] up0_rd_resp,
  output logic [7:0] up0_rd_id,
  output logic up0_rd_last,
  output logic [255:0] up0_rd_data,
  input logic up1_req_valid,
  output logic up1_req_ready,
  input logic [127:0] up1_req_payload,
  input logic up1_wd_valid,
  output logic up1_wd_ready,
  input logic [255:0] up1_wd_data,
  output logic up1_rd_valid,
  output logic [1:0] up1_rd_resp,
  output logic [7:0] up1_rd_id,
  output logic up1_rd_last,
  output logic [255:0] up1_rd_data,
  output logic snp_valid,
  input logic snp_ready,
  output logic [63:0] snp_payload,
  output logic [7:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input logic axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input logic axi_wready,
  input logic [7:0] axi_bid,
  input logic [1:0] axi_bresp,
  input logic axi_bvalid,
  output logic axi_bready,
  output logic [7:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input logic axi_arready,
  input logic [7:0] axi_rid,
  input logic [255:0] axi_rdata,
  input logic [1:0] axi_rresp,
  input logic axi_rlast,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  logic clk_reset_sync_n;
  logic clk_reset_n;
  logic core_reset_n;
  logic apb_reset_sync_n;
  logic apb_reset_n;
  logic apb_reset_clk_sync_n;
  logic apb_reset_clk_n;
  logic register_reset_n;

  // Lanes at the west edge of each partition
  logic east0_cmd_valid [4];
  logic [63:0] east0_cmd [4];
  logic east0_data_valid [4];
  logic [255:0] east0_data [4];
  logic east0_data_fill [4];
  logic [5:0] east0_data_slot [4];
  logic east0_data_beat [4];
  logic east0_credit_memory [4];
  logic east0_credit_snoop [4];
  logic east0_credit_writeback [4];
  logic east0_rst_n [4];

  logic east1_cmd_valid [3];
  logic [63:0] east1_cmd [3];
  logic east1_data_valid [3];
  logic [255:0] east1_data [3];
  logic east1_data_fill [3];
  logic [5:0] east1_data_slot [3];
  logic east1_data_beat [3];
  logic east1_credit_memory [3];
  logic east1_credit_snoop [3];
  logic east1_credit_writeback [3];
  logic east1_rst_n [3];

  logic east2_cmd_valid [2];
  logic [63:0] east2_cmd [2];
  logic east2_data_valid [2];
  logic [255:0] east2_data [2];
  logic east2_data_fill [2];
  logic [5:0] east2_data_slot [2];
  logic east2_data_beat [2];
  logic east2_credit_memory [2];
  logic east2_credit_snoop [2];
  logic east2_credit_writeback [2];
  logic east2_rst_n [2];

  logic east3_cmd_valid [1];
  logic [63:0] east3_cmd [1];
  logic east3_data_valid [1];
  logic [255:0] east3_data [1];
  logic east3_data_fill [1];
  logic [5:0] east3_data_slot [1];
  logic east3_data_beat [1];
  logic east3_credit_memory [1];
  logic east3_credit_snoop [1];
  logic east3_credit_writeback [1];
  logic east3_rst_n [1];

  logic west0_rsp_valid [4];
  logic [2:0] west0_rsp_kind [4];
  logic west0_rsp_port [4];
  logic [7:0] west0_rsp_id [4];
  logic west0_rsp_beat [4];
  logic [255:0] west0_rsp_data [4];
  logic west0_mem_valid [4];
  logic west0_mem_write [4];
  logic [31:0] west0_mem_line [4];
  logic [5:0] west0_mem_slot [4];
  logic west0_snp_valid [4];
  logic [31:0] west0_snp_line [4];
  logic [15:0] west0_snp_targets [4];
  logic [5:0] west0_snp_slot [4];
  logic west0_credit [4];
  logic [1:0] west0_return_request [4];
  logic west0_victim_request [4];
  logic west0_ready [4];
  logic [8:0] west0_event [4];
  logic [10:0] west0_ecc_record [4];

  logic west1_rsp_valid [3];
  logic [2:0] west1_rsp_kind [3];
  logic west1_rsp_port [3];
  logic [7:0] west1_rsp_id [3];
  logic west1_rsp_beat [3];
  logic [255:0] west1_rsp_data [3];
  logic west1_mem_valid [3];
  logic west1_mem_write [3];
  logic [31:0] west1_mem_line [3];
  logic [5:0] west1_mem_slot [3];
  logic west1_snp_valid [3];
  logic [31:0] west1_snp_line [3];
  logic [15:0] west1_snp_targets [3];
  logic [5:0] west1_snp_slot [3];
  logic west1_credit [3];
  logic [1:0] west1_return_request [3];
  logic west1_victim_request [3];
  logic west1_ready [3];
  logic [8:0] west1_event [3];
  logic [10:0] west1_ecc_record [3];

  logic west2_rsp_valid [3];
  logic [2:0] west2_rsp_kind [3];
  logic west2_rsp_port [3];
  logic [7:0] west2_rsp_id [3];
  logic west2_rsp_beat [3];
  logic [255:0] west2_rsp_data [3];
  logic west2_mem_valid [3];
  logic west2_mem_write [3];
  logic [31:0] west2_mem_line [3];
  logic [5:0] west2_mem_slot [3];
  logic west2_snp_valid [3];
  logic [31:0] west2_snp_line [3];
  logic [15:0] west2_snp_targets [3];
  logic [5:0] west2_snp_slot [3];
  logic west2_credit [3];
  logic [1:0] west2_return_request [3];
  logic west2_victim_request [3];
  logic west2_ready [3];
  logic [8:0] west2_event [3];
  logic [10:0] west2_ecc_record [3];

  logic west3_rsp_valid [3];
  logic [2:0] west3_rsp_kind [3];
  logic west3_rsp_port [3];
  logic [7:0] west3_rsp_id [3];
  logic west3_rsp_beat [3];
  logic [255:0] west3_rsp_data [3];
  logic west3_mem_valid [3];
  logic west3_mem_write [3];
  logic [31:0] west3_mem_line [3];
  logic [5:0] west3_mem_slot [3];
  logic west3_snp_valid [3];
  logic [31:0] west3_snp_line [3];
  logic [15:0] west3_snp_targets [3];
  logic [5:0] west3_snp_slot [3];
  logic west3_credit [3];
  logic [1:0] west3_return_request [3];
  logic west3_victim_request [3];
  logic west3_ready [3];
  logic [8:0] west3_event [3];
  logic [10:0] west3_ecc_record [3];

  logic [3:0]         bank_mem_valid;
  logic [3:0]         bank_mem_write;
  logic [3:0][31:0]   bank_mem_line;
  logic [3:0][5:0]    bank_mem_slot;
  logic [3:0]         bank_snp_valid;
  logic [3:0][31:0]   bank_snp_line;
  logic [3:0][15:0]   bank_snp_targets;
  logic [3:0][5:0]    bank_snp_slot;
  logic [3:0]         bank_credit;
  logic [3:0][1:0]    bank_return_request;
  logic [3:0]         bank_victim_request;
  logic [3:0]         bank_ready;
  logic [3:0][8:0]    bank_event;
  logic [3:0][10:0]   bank_ecc_record;
  logic               banks_ready;

  logic [3:0]         rsp_valid;
  logic [3:0][2:0]    rsp_kind;
  logic [3:0]         rsp_port;
  logic [3:0][7:0]    rsp_id;
  logic [3:0]         rsp_is_data;
  logic [3:0]         rsp_last;
  logic [3:0][255:0]  rsp_data;

  logic [1:0][3:0]       head_valid;
  logic [1:0][3:0][63:0] head_cmd;
  logic [1:0][3:0][3:0]  head_class;
  logic [1:0][3:0]       head_data_ready;
  logic [1:0][3:0][1:0]  head_data_slot;
  logic [1:0][3:0]       pop;
  logic [1:0][3:0]       fast_request;
  logic [1:0][3:0]       fast_open;
  logic [1:0][63:0]      stage_cmd;
  logic [1:0][3:0]       fast_grant;

  logic [3:0]         issue_valid;
  logic [3:0]         issue_from_one;
  logic [3:0]         data_issue_valid;
  logic [3:0]         data_from_one;
  logic [3:0]         reserved_valid;
  logic [3:0][63:0]   reserved_cmd;
  logic [1:0][3:0]    port_lane_select;
  logic [1:0]         port_local_error;
  logic [1:0][7:0]    port_error_id;
  logic [3:0]         victim_lane_select;
  logic               victim_beat;
  logic [1:0]         wd_read_valid;
  logic [1:0][1:0]    wd_read_lane;
  logic [1:0][1:0]    wd_read_slot;
  logic [1:0]         wd_read_beat;
  logic [1:0][255:0]  wd_read_data;
  logic [1:0][5:0]    wd_read_data_slot;

  logic [3:0]         fill_valid;
  logic [255:0]       fill_data;
  logic [5:0]         fill_slot;
  logic               fill_beat;
  logic [3:0]         fill_taken;
  logic [3:0]         credit_memory;
  logic [3:0]         credit_snoop;
  logic [3:0]         credit_writeback;

  logic [5:0]         hazard_index;
  logic               hazard_pending;
  logic [5:0]         hazard_entry;
  logic               free_valid;
  logic [5:0]         free_entry;

  logic               register_request;
  logic               register_write;
  logic [11:0]        register_addr;
  logic [31:0]        register_wdata;
  logic               register_acknowledge;
  logic [31:0]        register_rdata;
  logic               register_error;

  // Synchronize the resets. In test mode the tester drives them directly.
  slc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (clk_reset_sync_n)
  );

  slc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .reset_n_in  (apb_presetn),
    .reset_n_out (apb_reset_sync_n)
  );

  // The register side of the handshake also needs the APB reset in clk
  slc_reset_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .reset_n_in  (apb_presetn),
    .reset_n_out (apb_reset_clk_sync_n)
  );

  assign clk_reset_n = test_mode ? rst_n : clk_reset_sync_n;
  assign apb_reset_n = test_mode ? apb_presetn : apb_reset_sync_n;
  assign apb_reset_clk_n = test_mode ? apb_presetn : apb_reset_clk_sync_n;

  always_ff @(posedge clk) begin
    core_reset_n <= clk_reset_n;
    register_reset_n <= apb_reset_clk_n;
  end

  // Register the westbound lanes at the partition edge
  for (genvar k = 0; k < 4; k++) begin : g_west
    slc_lane_west u_capture (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .mem_valid        (west0_mem_valid[k]),
      .mem_write        (west0_mem_write[k]),
      .mem_line         (west0_mem_line[k]),
      .mem_slot         (west0_mem_slot[k]),
      .snp_valid        (west0_snp_valid[k]),
      .snp_line         (west0_snp_line[k]),
      .snp_targets      (west0_snp_targets[k]),
      .snp_slot         (west0_snp_slot[k]),
      .credit           (west0_credit[k]),
      .return_request   (west0_return_request[k]),
      .victim_request   (west0_victim_request[k]),
      .ready            (west0_ready[k]),
      .event_pulse      (west0_event[k]),
      .ecc_record       (west0_ecc_record[k]),
      .mem_valid_q      (bank_mem_valid[k]),
      .mem_write_q      (bank_mem_write[k]),
      .mem_line_q       (bank_mem_line[k]),
      .mem_slot_q       (bank_mem_slot[k]),
      .snp_valid_q      (bank_snp_valid[k]),
      .snp_line_q       (bank_snp_line[k]),
      .snp_targets_q    (bank_snp_targets[k]),
      .snp_slot_q       (bank_snp_slot[k]),
      .credit_q         (bank_credit[k]),
      .return_request_q (bank_return_request[k]),
      .victim_request_q (bank_victim_request[k]),
      .ready_q          (bank_ready[k]),
      .event_q          (bank_event[k]),
      .ecc_record_q     (bank_ecc_record[k])
    );

    assign rsp_valid[k] = west0_rsp_valid[k];
    assign rsp_kind[k] = west0_rsp_kind[k];
    assign rsp_port[k] = west0_rsp_port[k];
    assign rsp_id[k] = west0_rsp_id[k];
    assign rsp_data[k] = west0_rsp_data[k];

    // Decode each lane's kind once, next to its pins, for both read merges
    assign rsp_is_data[k] = (west0_rsp_kind[k] == LANE_DATA);
    assign rsp_last[k] = (west0_rsp_kind[k] != LANE_DATA) || west0_rsp_beat[k];
  end

  assign banks_ready = &bank_ready;

  // Upstream ports
  slc_ingress #(.PORT(1'b0)) u_ingress0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .banks_ready     (banks_ready),
    .req_valid       (up0_req_valid),
    .req_ready       (up0_req_ready),
    .req_payload     (up0_req_payload),
    .wd_valid        (up0_wd_valid),
    .wd_ready        (up0_wd_ready),
    .wd_data         (up0_wd_data),
    .head_valid      (head_valid[0]),
    .head_cmd        (head_cmd[0]),
    .head_class      (head_class[0]),
    .head_data_ready (head_data_ready[0]),
    .head_data_slot  (head_data_slot[0]),
    .pop             (pop[0]),
    .fast_request    (fast_request[0]),
    .fast_open       (fast_open[0]),
    .stage_cmd       (stage_cmd[0]),
    .fast_grant      (fast_grant[0]),
    .read_valid      (wd_read_valid[0]),
    .read_slot       (wd_read_slot[0]),
    .read_beat       (wd_read_beat[0]),
    .read_data       (wd_read_data[0]),
    .read_data_slot  (wd_read_data_slot[0])
  );

  slc_ingress #(.PORT(1'b1)) u_ingress1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .banks_ready     (banks_ready),
    .req_valid       (up1_req_valid),
    .req_ready       (up1_req_ready),
    .req_payload     (up1_req_payload),
    .wd_valid        (up1_wd_valid),
    .wd_ready        (up1_wd_ready),
    .wd_data         (up1_wd_data),
    .head_valid      (head_valid[1]),
    .head_cmd        (head_cmd[1]),
    .head_class      (head_class[1]),
    .head_data_ready (head_data_ready[1]),
    .head_data_slot  (head_data_slot[1]),
    .pop             (pop[1]),
    .fast_request    (fast_request[1]),
    .fast_open       (fast_open[1]),
    .stage_cmd       (stage_cmd[1]),
    .fast_grant      (fast_grant[1]),
    .read_valid      (wd_read_valid[1]),
    .read_slot       (wd_read_slot[1]),
    .read_beat       (wd_read_beat[1]),
    .read_data       (wd_read_data[1]),
    .read_data_slot  (wd_read_data_slot[1])
  );

  // Crossbar and lane scheduler
  slc_lane_scheduler u_scheduler (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .head_valid          (head_valid),
    .head_cmd            (head_cmd),
    .head_class          (head_class),
    .head_data_ready     (head_data_ready),
    .head_data_slot      (head_data_slot),
    .pop                 (pop),
    .fast_request        (fast_request),
    .fast_open           (fast_open),
    .fast_grant          (fast_grant),
    .bank_credit         (bank_credit),
    .bank_return_request (bank_return_request),
    .bank_victim_request (bank_victim_request),
    .issue_valid         (issue_valid),
    .issue_from_one      (issue_from_one),
    .data_issue_valid    (data_issue_valid),
    .data_from_one       (data_from_one),
    .reserved_valid      (reserved_valid),
    .reserved_cmd        (reserved_cmd),
    .port_lane_select    (port_lane_select),
    .port_local_error    (port_local_error),
    .port_error_id       (port_error_id),
    .victim_lane_select  (victim_lane_select),
    .victim_beat         (victim_beat),
    .wd_read_valid       (wd_read_valid),
    .wd_read_lane        (wd_read_lane),
    .wd_read_slot        (wd_read_slot),
    .wd_read_beat        (wd_read_beat)
  );

  // Eastbound lanes into bank 0
  for (genvar k = 0; k < 4; k++) begin : g_east
    slc_lane_east #(.LANE(k)) u_lane (
      .clk                   (clk),
      .reset_n               (core_reset_n),
      .issue_valid           (issue_valid[k]),
      .issue_from_one        (issue_from_one[k]),
      .head_cmd              ({head_cmd[1][k], head_cmd[0][k]}),
      .data_issue_valid      (data_issue_valid[k]),
      .data_from_one         (data_from_one[k]),
      .reserved_valid        (reserved_valid[k]),
      .reserved_cmd          (reserved_cmd[k]),
      .fast_valid            ({fast_grant[1][k], fast_grant[0][k]}),
      .stage_cmd             (stage_cmd),
      .wd_read_valid         (wd_read_valid),
      .wd_read_lane          (wd_read_lane),
      .wd_read_beat          (wd_read_beat),
      .wd_read_data          (wd_read_data),
      .wd_read_data_slot     (wd_read_data_slot),
      .fill_valid            (fill_valid[k]),
      .fill_data             (fill_data),
      .fill_slot             (fill_slot),
      .fill_beat             (fill_beat),
      .fill_taken            (fill_taken[k]),
      .credit_memory         (credit_memory[k]),
      .credit_snoop          (credit_snoop[k]),
      .credit_writeback      (credit_writeback[k]),
      .lane_cmd_valid        (east0_cmd_valid[k]),
      .lane_cmd              (east0_cmd[k]),
      .lane_data_valid       (east0_data_valid[k]),
      .lane_data             (east0_data[k]),
      .lane_data_fill        (east0_data_fill[k]),
      .lane_data_slot        (east0_data_slot[k]),
      .lane_data_beat        (east0_data_beat[k]),
      .lane_credit_memory    (east0_credit_memory[k]),
      .lane_credit_snoop     (east0_credit_snoop[k]),
      .lane_credit_writeback (east0_credit_writeback[k]),
      .lane_rst_n            (east0_rst_n[k])
    );
  end

  // Upstream read channels
  slc_read_merge #(.PORT(1'b0)) u_read0 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .lane_select (port_lane_select[0]),
    .local_error (port_local_error[0]),
    .error_id    (port_error_id[0]),
    .rsp_valid   (rsp_valid),
    .rsp_kind    (rsp_kind),
    .rsp_port    (rsp_port),
    .rsp_id      (rsp_id),
    .rsp_is_data (rsp_is_data),
    .rsp_last    (rsp_last),
    .rsp_data    (rsp_data),
    .rd_valid    (up0_rd_valid),
    .rd_resp     (up0_rd_resp),
    .rd_id       (up0_rd_id),
    .rd_last     (up0_rd_last),
    .rd_data     (up0_rd_data)
  );

  slc_read_merge #(.PORT(1'b1)) u_read1 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .lane_select (port_lane_select[1]),
    .local_error (port_local_error[1]),
    .error_id    (port_error_id[1]),
    .rsp_valid   (rsp_valid),
    .rsp_kind    (rsp_kind),
    .rsp_port    (rsp_port),
    .rsp_id      (rsp_id),
    .rsp_is_data (rsp_is_data),
    .rsp_last    (rsp_last),
    .rsp_data    (rsp_data),
    .rd_valid    (up1_rd_valid),
    .rd_resp     (up1_rd_resp),
    .rd_id       (up1_rd_id),
    .rd_last     (up1_rd_last),
    .rd_data     (up1_rd_data)
  );

  // Back-invalidations
  slc_snoop_queue u_snoop_queue (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .bank_snp_valid   (bank_snp_valid),
    .bank_snp_line    (bank_snp_line),
    .bank_snp_targets (bank_snp_targets),
    .bank_snp_slot    (bank_snp_slot),
    .credit_snoop     (credit_snoop),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_payload      (snp_payload)
  );

  // Memory reads and fills
  slc_memory_queue u_memory_queue (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .bank_mem_valid (bank_mem_valid),
    .bank_mem_write (bank_mem_write),
    .bank_mem_line  (bank_mem_line),
    .bank_mem_slot  (bank_mem_slot),
    .credit_memory  (credit_memory),
    .hazard_index   (hazard_index),
    .hazard_pending (hazard_pending),
    .hazard_entry   (hazard_entry),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_slot      (fill_slot),
    .fill_beat      (fill_beat),
    .fill_taken     (fill_taken)
  );

  // Victim writes
  slc_writeback_buffer u_writeback_buffer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .victim_lane_select (victim_lane_select),
    .victim_beat        (victim_beat),
    .rsp_data           (rsp_data),
    .bank_mem_line      (bank_mem_line),
    .bank_mem_valid     (bank_mem_valid),
    .bank_mem_write     (bank_mem_write),
    .credit_writeback   (credit_writeback),
    .hazard_index       (hazard_index),
    .hazard_pending     (hazard_pending),
    .hazard_entry       (hazard_entry),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready)
  );

  // Registers, reached from APB through a handshake
  slc_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .reset_n        (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (register_request),
    .request_write  (register_write),
    .request_addr   (register_addr),
    .request_wdata  (register_wdata),
    .acknowledge    (register_acknowledge),
    .response_rdata (register_rdata),
    .response_error (register_error)
  );

  slc_registers u_registers (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .apb_reset_n     (register_reset_n),
    .request         (register_request),
    .request_write   (register_write),
    .request_addr    (register_addr),
    .request_wdata   (register_wdata),
    .acknowledge     (register_acknowledge),
    .response_rdata  (register_rdata),
    .response_error  (register_error),
    .bank_ready      (bank_ready),
    .bank_event      (bank_event),
    .bank_ecc_record (bank_ecc_record)
  );

  // Top scan chains are stitched in the layout
  assign scan_out[SCAN_CHAINS_TOP - 1:4 * SCAN_CHAINS_BANK] = '0;

  // Banks, chained by lanes from west to east
  /* verilator lint_off PINCONNECTEMPTY */
  slc_bank u_bank0 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .wi_l0_cmd_valid        (east0_cmd_valid[0]),
    .wi_l0_cmd              (east0_cmd[0]),
    .wi_l0_data_valid       (east0_data_valid[0]),
    .wi_l0_data             (east0_data[0]),
    .wi_l0_data_fill        (east0_data_fill[0]),
    .wi_l0_data_slot        (east0_data_slot[0]),
    .wi_l0_data_beat        (east0_data_beat[0]),
    .wi_l0_credit_memory    (east0_credit_memory[0]),
    .wi_l0_credit_snoop     (east0_credit_snoop[0]),
    .wi_l0_credit_writeback (east0_credit_writeback[0]),
    .wi_l0_rst_n            (east0_rst_n[0]),
    .wi_l1_cmd_valid        (east0_cmd_valid[1]),
    .wi_l1_cmd              (east0_cmd[1]),
    .wi_l1_data_valid       (east0_data_valid[1]),
    .wi_l1_data             (east0_data[1]),
    .wi_l1_data_fill        (east0_data_fill[1]),
    .wi_l1_data_slot        (east0_data_slot[1]),
    .wi_l1_data_beat        (east0_data_beat[1]),
    .wi_l1_credit_memory    (east0_credit_memory[1]),
    .wi_l1_credit_snoop     (east0_credit_snoop[1]),
    .wi_l1_credit_writeback (east0_credit_writeback[1]),
    .wi_l1_rst_n            (east0_rst_n[1]),
    .wi_l2_cmd_valid        (east0_cmd_valid[2]),
    .wi_l2_cmd              (east0_cmd[2]),
    .wi_l2_data_valid       (east0_data_valid[2]),
    .wi_l2_data             (east0_data[2]),
    .wi_l2_data_fill        (east0_data_fill[2]),
    .wi_l2_data_slot        (east0_data_slot[2]),
    .wi_l2_data_beat        (east0_data_beat[2]),
    .wi_l2_credit_memory    (east0_credit_memory[2]),
    .wi_l2_credit_snoop     (east0_credit_snoop[2]),
    .wi_l2_credit_writeback (east0_credit_writeback[2]),
    .wi_l2_rst_n            (east0_rst_n[2]),
    .wi_l3_cmd_valid        (east0_cmd_valid[3]),
    .wi_l3_cmd              (east0_cmd[3]),
    .wi_l3_data_valid       (east0_data_valid[3]),
    .wi_l3_data             (east0_data[3]),
    .wi_l3_data_fill        (east0_data_fill[3]),
    .wi_l3_data_slot        (east0_data_slot[3]),
    .wi_l3_data_beat        (east0_data_beat[3]),
    .wi_l3_credit_memory    (east0_credit_memory[3]),
    .wi_l3_credit_snoop     (east0_credit_snoop[3]),
    .wi_l3_credit_writeback (east0_credit_writeback[3]),
    .wi_l3_rst_n            (east0_rst_n[3]),
    .wo_l0_rsp_valid        (west0_rsp_valid[0]),
    .wo_l0_rsp_kind         (west0_rsp_kind[0]),
    .wo_l0_rsp_port         (west0_rsp_port[0]),
    .wo_l0_rsp_id           (west0_rsp_id[0]),
    .wo_l0_rsp_beat         (west0_rsp_beat[0]),
    .wo_l0_rsp_data         (west0_rsp_data[0]),
    .wo_l0_mem_valid        (west0_mem_valid[0]),
    .wo_l0_mem_write        (west0_mem_write[0]),
    .wo_l0_mem_line         (west0_mem_line[0]),
    .wo_l0_mem_slot         (west0_mem_slot[0]),
    .wo_l0_snp_valid        (west0_snp_valid[0]),
    .wo_l0_snp_line         (west0_snp_line[0]),
    .wo_l0_snp_targets      (west0_snp_targets[0]),
    .wo_l0_snp_slot         (west0_snp_slot[0]),
    .wo_l0_credit           (west0_credit[0]),
    .wo_l0_return_request   (west0_return_request[0]),
    .wo_l0_victim_request   (west0_victim_request[0]),
    .wo_l0_ready            (west0_ready[0]),
    .wo_l0_event            (west0_event[0]),
    .wo_l0_ecc_record       (west0_ecc_record[0]),
    .wo_l1_rsp_valid        (west0_rsp_valid[1]),
    .wo_l1_rsp_kind         (west0_rsp_kind[1]),
    .wo_l1_rsp_port         (west0_rsp_port[1]),
    .wo_l1_rsp_id           (west0_rsp_id[1]),
    .wo_l1_rsp_beat         (west0_rsp_beat[1]),
    .wo_l1_rsp_data         (west0_rsp_data[1]),
    .wo_l1_mem_valid        (west0_mem_valid[1]),
    .wo_l1_mem_write        (west0_mem_write[1]),
    .wo_l1_mem_line         (west0_mem_line[1]),
    .wo_l1_mem_slot         (west0_mem_slot[1]),
    .wo_l1_snp_valid        (west0_snp_valid[1]),
    .wo_l1_snp_line         (west0_snp_line[1]),
    .wo_l1_snp_targets      (west0_snp_targets[1]),
    .wo_l1_snp_slot         (west0_snp_slot[1]),
    .wo_l1_credit           (west0_credit[1]),
    .wo_l1_return_request   (west0_return_request[1]),
    .wo_l1_victim_request   (west0_victim_request[1]),
    .wo_l1_ready            (west0_ready[1]),
    .wo_l1_event            (west0_event[1]),
    .wo_l1_ecc_record       (west0_ecc_record[1]),
    .wo_l2_rsp_valid        (west0_rsp_valid[2]),
    .wo_l2_rsp_kind         (west0_rsp_kind[2]),
    .wo_l2_rsp_port         (west0_rsp_port[2]),
    .wo_l2_rsp_id           (west0_rsp_id[2]),
    .wo_l2_rsp_beat         (west0_rsp_beat[2]),
    .wo_l2_rsp_data         (west0_rsp_data[2]),
    .wo_l2_mem_valid        (west0_mem_valid[2]),
    .wo_l2_mem_write        (west0_mem_write[2]),
    .wo_l2_mem_line         (west0_mem_line[2]),
    .wo_l2_mem_slot         (west0_mem_slot[2]),
    .wo_l2_snp_valid        (west0_snp_valid[2]),
    .wo_l2_snp_line         (west0_snp_line[2]),
    .wo_l2_snp_targets      (west0_snp_targets[2]),
    .wo_l2_snp_slot         (west0_snp_slot[2]),
    .wo_l2_credit           (west0_credit[2]),
    .wo_l2_return_request   (west0_return_request[2]),
    .wo_l2_victim_request   (west0_victim_request[2]),
    .wo_l2_ready            (west0_ready[2]),
    .wo_l2_event            (west0_event[2]),
    .wo_l2_ecc_record       (west0_ecc_record[2]),
    .wo_l3_rsp_valid        (west0_rsp_valid[3]),
    .wo_l3_rsp_kind         (west0_rsp_kind[3]),
    .wo_l3_rsp_port         (west0_rsp_port[3]),
    .wo_l3_rsp_id           (west0_rsp_id[3]),
    .wo_l3_rsp_beat         (west0_rsp_beat[3]),
    .wo_l3_rsp_data         (west0_rsp_data[3]),
    .wo_l3_mem_valid        (west0_mem_valid[3]),
    .wo_l3_mem_write        (west0_mem_write[3]),
    .wo_l3_mem_line         (west0_mem_line[3]),
    .wo_l3_mem_slot         (west0_mem_slot[3]),
    .wo_l3_snp_valid        (west0_snp_valid[3]),
    .wo_l3_snp_line         (west0_snp_line[3]),
    .wo_l3_snp_targets      (west0_snp_targets[3]),
    .wo_l3_snp_slot         (west0_snp_slot[3]),
    .wo_l3_credit           (west0_credit[3]),
    .wo_l3_return_request   (west0_return_request[3]),
    .wo_l3_victim_request   (west0_victim_request[3]),
    .wo_l3_ready            (west0_ready[3]),
    .wo_l3_event            (west0_event[3]),
    .wo_l3_ecc_record       (west0_ecc_record[3]),
    .eo_l0_cmd_valid        (east1_cmd_valid[0]),
    .eo_l0_cmd              (east1_cmd[0]),
    .eo_l0_data_valid       (east1_data_valid[0]),
    .eo_l0_data             (east1_data[0]),
    .eo_l0_data_fill        (east1_data_fill[0]),
    .eo_l0_data_slot        (east1_data_slot[0]),
    .eo_l0_data_beat        (east1_data_beat[0]),
    .eo_l0_credit_memory    (east1_credit_memory[0]),
    .eo_l0_credit_snoop     (east1_credit_snoop[0]),
    .eo_l0_credit_writeback (east1_credit_writeback[0]),
    .eo_l0_rst_n            (east1_rst_n[0]),
    .eo_l1_cmd_valid        (east1_cmd_valid[1]),
    .eo_l1_cmd              (east1_cmd[1]),
    .eo_l1_data_valid       (east1_data_valid[1]),
    .eo_l1_data             (east1_data[1]),
    .eo_l1_data_fill        (east1_data_fill[1]),
    .eo_l1_data_slot        (east1_data_slot[1]),
    .eo_l1_data_beat        (east1_data_beat[1]),
    .eo_l1_credit_memory    (east1_credit_memory[1]),
    .eo_l1_credit_snoop     (east1_credit_snoop[1]),
    .eo_l1_credit_writeback (east1_credit_writeback[1]),
    .eo_l1_rst_n            (east1_rst_n[1]),
    .eo_l2_cmd_valid        (east1_cmd_valid[2]),
    .eo_l2_cmd              (east1_cmd[2]),
    .eo_l2_data_valid       (east1_data_valid[2]),
    .eo_l2_data             (east1_data[2]),
    .eo_l2_data_fill        (east1_data_fill[2]),
    .eo_l2_data_slot        (east1_data_slot[2]),
    .eo_l2_data_beat        (east1_data_beat[2]),
    .eo_l2_credit_memory    (east1_credit_memory[2]),
    .eo_l2_credit_snoop     (east1_credit_snoop[2]),
    .eo_l2_credit_writeback (east1_credit_writeback[2]),
    .eo_l2_rst_n            (east1_rst_n[2]),
    .ei_l0_rsp_valid        (west1_rsp_valid[0]),
    .ei_l0_rsp_kind         (west1_rsp_kind[0]),
    .ei_l0_rsp_port         (west1_rsp_port[0]),
    .ei_l0_rsp_id           (west1_rsp_id[0]),
    .ei_l0_rsp_beat         (west1_rsp_beat[0]),
    .ei_l0_rsp_data         (west1_rsp_data[0]),
    .ei_l0_mem_valid        (west1_mem_valid[0]),
    .ei_l0_mem_write        (west1_mem_write[0]),
    .ei_l0_mem_line         (west1_mem_line[0]),
    .ei_l0_mem_slot         (west1_mem_slot[0]),
    .ei_l0_snp_valid        (west1_snp_valid[0]),
    .ei_l0_snp_line         (west1_snp_line[0]),
    .ei_l0_snp_targets      (west1_snp_targets[0]),
    .ei_l0_snp_slot         (west1_snp_slot[0]),
    .ei_l0_credit           (west1_credit[0]),
    .ei_l0_return_request   (west1_return_request[0]),
    .ei_l0_victim_request   (west1_victim_request[0]),
    .ei_l0_ready            (west1_ready[0]),
    .ei_l0_event            (west1_event[0]),
    .ei_l0_ecc_record       (west1_ecc_record[0]),
    .ei_l1_rsp_valid        (west1_rsp_valid[1]),
    .ei_l1_rsp_kind         (west1_rsp_kind[1]),
    .ei_l1_rsp_port         (west1_rsp_port[1]),
    .ei_l1_rsp_id           (west1_rsp_id[1]),
    .ei_l1_rsp_beat         (west1_rsp_beat[1]),
    .ei_l1_rsp_data         (west1_rsp_data[1]),
    .ei_l1_mem_valid        (west1_mem_valid[1]),
    .ei_l1_mem_write        (west1_mem_write[1]),
    .ei_l1_mem_line         (west1_mem_line[1]),
    .ei_l1_mem_slot         (west1_mem_slot[1]),
    .ei_l1_snp_valid        (west1_snp_valid[1]),
    .ei_l1_snp_line         (west1_snp_line[1]),
    .ei_l1_snp_targets      (west1_snp_targets[1]),
    .ei_l1_snp_slot         (west1_snp_slot[1]),
    .ei_l1_credit           (west1_credit[1]),
    .ei_l1_return_request   (west1_return_request[1]),
    .ei_l1_victim_request   (west1_victim_request[1]),
    .ei_l1_ready            (west1_ready[1]),
    .ei_l1_event            (west1_event[1]),
    .ei_l1_ecc_record       (west1_ecc_record[1]),
    .ei_l2_rsp_valid        (west1_rsp_valid[2]),
    .ei_l2_rsp_kind         (west1_rsp_kind[2]),
    .ei_l2_rsp_port         (west1_rsp_port[2]),
    .ei_l2_rsp_id           (west1_rsp_id[2]),
    .ei_l2_rsp_beat         (west1_rsp_beat[2]),
    .ei_l2_rsp_data         (west1_rsp_data[2]),
    .ei_l2_mem_valid        (west1_mem_valid[2]),
    .ei_l2_mem_write        (west1_mem_write[2]),
    .ei_l2_mem_line         (west1_mem_line[2]),
    .ei_l2_mem_slot         (west1_mem_slot[2]),
    .ei_l2_snp_valid        (west1_snp_valid[2]),
    .ei_l2_snp_line         (west1_snp_line[2]),
    .ei_l2_snp_targets      (west1_snp_targets[2]),
    .ei_l2_snp_slot         (west1_snp_slot[2]),
    .ei_l2_credit           (west1_credit[2]),
    .ei_l2_return_request   (west1_return_request[2]),
    .ei_l2_victim_request   (west1_victim_request[2]),
    .ei_l2_ready            (west1_ready[2]),
    .ei_l2_event            (west1_event[2]),
    .ei_l2_ecc_record       (west1_ecc_record[2])
  );

  slc_bank u_bank1 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .wi_l0_cmd_valid        (east1_cmd_valid[0]),
    .wi_l0_cmd              (east1_cmd[0]),
    .wi_l0_data_valid       (east1_data_valid[0]),
    .wi_l0_data             (east1_data[0]),
    .wi_l0_data_fill        (east1_data_fill[0]),
    .wi_l0_data_slot        (east1_data_slot[0]),
    .wi_l0_data_beat        (east1_data_beat[0]),
    .wi_l0_credit_memory    (east1_credit_memory[0]),
    .wi_l0_credit_snoop     (east1_credit_snoop[0]),
    .wi_l0_credit_writeback (east1_credit_writeback[0]),
    .wi_l0_rst_n            (east1_rst_n[0]),
    .wi_l1_cmd_valid        (east1_cmd_valid[1]),
    .wi_l1_cmd              (east1_cmd[1]),
    .wi_l1_data_valid       (east1_data_valid[1]),
    .wi_l1_data             (east1_data[1]),
    .wi_l1_data_fill        (east1_data_fill[1]),
    .wi_l1_data_slot        (east1_data_slot[1]),
    .wi_l1_data_beat        (east1_data_beat[1]),
    .wi_l1_credit_memory    (east1_credit_memory[1]),
    .wi_l1_credit_snoop     (east1_credit_snoop[1]),
    .wi_l1_credit_writeback (east1_credit_writeback[1]),
    .wi_l1_rst_n            (east1_rst_n[1]),
    .wi_l2_cmd_valid        (east1_cmd_valid[2]),
    .wi_l2_cmd              (east1_cmd[2]),
    .wi_l2_data_valid       (east1_data_valid[2]),
    .wi_l2_data             (east1_data[2]),
    .wi_l2_data_fill        (east1_data_fill[2]),
    .wi_l2_data_slot        (east1_data_slot[2]),
    .wi_l2_data_beat        (east1_data_beat[2]),
    .wi_l2_credit_memory    (east1_credit_memory[2]),
    .wi_l2_credit_snoop     (east1_credit_snoop[2]),
    .wi_l2_credit_writeback (east1_credit_writeback[2]),
    .wi_l2_rst_n            (east1_rst_n[2]),
    .wi_l3_cmd_valid        (1'b0),
    .wi_l3_cmd              ('0),
    .wi_l3_data_valid       (1'b0),
    .wi_l3_data             ('0),
    .wi_l3_data_fill        (1'b0),
    .wi_l3_data_slot        ('0),
    .wi_l3_data_beat        (1'b0),
    .wi_l3_credit_memory    (1'b0),
    .wi_l3_credit_snoop     (1'b0),
    .wi_l3_credit_writeback (1'b0),
    .wi_l3_rst_n            (1'b0),
    .wo_l0_rsp_valid        (west1_rsp_valid[0]),
    .wo_l0_rsp_kind         (west1_rsp_kind[0]),
    .wo_l0_rsp_port         (west1_rsp_port[0]),
    .wo_l0_rsp_id           (west1_rsp_id[0]),
    .wo_l0_rsp_beat         (west1_rsp_beat[0]),
    .wo_l0_rsp_data         (west1_rsp_data[0]),
    .wo_l0_mem_valid        (west1_mem_valid[0]),
    .wo_l0_mem_write        (west1_mem_write[0]),
    .wo_l0_mem_line         (west1_mem_line[0]),
    .wo_l0_mem_slot         (west1_mem_slot[0]),
    .wo_l0_snp_valid        (west1_snp_valid[0]),
    .wo_l0_snp_line         (west1_snp_line[0]),
    .wo_l0_snp_targets      (west1_snp_targets[0]),
    .wo_l0_snp_slot         (west1_snp_slot[0]),
    .wo_l0_credit           (west1_credit[0]),
    .wo_l0_return_request   (west1_return_request[0]),
    .wo_l0_victim_request   (west1_victim_request[0]),
    .wo_l0_ready            (west1_ready[0]),
    .wo_l0_event            (west1_event[0]),
    .wo_l0_ecc_record       (west1_ecc_record[0]),
    .wo_l1_rsp_valid        (west1_rsp_valid[1]),
    .wo_l1_rsp_kind         (west1_rsp_kind[1]),
    .wo_l1_rsp_port         (west1_rsp_port[1]),
    .wo_l1_rsp_id           (west1_rsp_id[1]),
    .wo_l1_rsp_beat         (west1_rsp_beat[1]),
    .wo_l1_rsp_data         (west1_rsp_data[1]),
    .wo_l1_mem_valid        (west1_mem_valid[1]),
    .wo_l1_mem_write        (west1_mem_write[1]),
    .wo_l1_mem_line         (west1_mem_line[1]),
    .wo_l1_mem_slot         (west1_mem_slot[1]),
    .wo_l1_snp_valid        (west1_snp_valid[1]),
    .wo_l1_snp_line         (west1_snp_line[1]),
    .wo_l1_snp_targets      (west1_snp_targets[1]),
    .wo_l1_snp_slot         (west1_snp_slot[1]),
    .wo_l1_credit           (west1_credit[1]),
    .wo_l1_return_request   (west1_return_request[1]),
    .wo_l1_victim_request   (west1_victim_request[1]),
    .wo_l1_ready            (west1_ready[1]),
    .wo_l1_event            (west1_event[1]),
    .wo_l1_ecc_record       (west1_ecc_record[1]),
    .wo_l2_rsp_valid        (west1_rsp_valid[2]),
    .wo_l2_rsp_kind         (west1_rsp_kind[2]),
    .wo_l2_rsp_port         (west1_rsp_port[2]),
    .wo_l2_rsp_id           (west1_rsp_id[2]),
    .wo_l2_rsp_beat         (west1_rsp_beat[2]),
    .wo_l2_rsp_data         (west1_rsp_data[2]),
    .wo_l2_mem_valid        (west1_mem_valid[2]),
    .wo_l2_mem_write        (west1_mem_write[2]),
    .wo_l2_mem_line         (west1_mem_line[2]),
    .wo_l2_mem_slot         (west1_mem_slot[2]),
    .wo_l2_snp_valid        (west1_snp_valid[2]),
    .wo_l2_snp_line         (west1_snp_line[2]),
    .wo_l2_snp_targets      (west1_snp_targets[2]),
    .wo_l2_snp_slot         (west1_snp_slot[2]),
    .wo_l2_credit           (west1_credit[2]),
    .wo_l2_return_request   (west1_return_request[2]),
    .wo_l2_victim_request   (west1_victim_request[2]),
    .wo_l2_ready            (west1_ready[2]),
    .wo_l2_event            (west1_event[2]),
    .wo_l2_ecc_record       (west1_ecc_record[2]),
    .wo_l3_rsp_valid        (),
    .wo_l3_rsp_kind         (),
    .wo_l3_rsp_port         (),
    .wo_l3_rsp_id           (),
    .wo_l3_rsp_beat         (),
    .wo_l3_rsp_data         (),
    .wo_l3_mem_valid        (),
    .wo_l3_mem_write        (),
    .wo_l3_mem_line         (),
    .wo_l3_mem_slot         (),
    .wo_l3_snp_valid        (),
    .wo_l3_snp_line         (),
    .wo_l3_snp_targets      (),
    .wo_l3_snp_slot         (),
    .wo_l3_credit           (),
    .wo_l3_return_request   (),
    .wo_l3_victim_request   (),
    .wo_l3_ready            (),
    .wo_l3_event            (),
    .wo_l3_ecc_record       (),
    .eo_l0_cmd_valid        (east2_cmd_valid[0]),
    .eo_l0_cmd              (east2_cmd[0]),
    .eo_l0_data_valid       (east2_data_valid[0]),
    .eo_l0_data             (east2_data[0]),
    .eo_l0_data_fill        (east2_data_fill[0]),
    .eo_l0_data_slot        (east2_data_slot[0]),
    .eo_l0_data_beat        (east2_data_beat[0]),
    .eo_l0_credit_memory    (east2_credit_memory[0]),
    .eo_l0_credit_snoop     (east2_credit_snoop[0]),
    .eo_l0_credit_writeback (east2_credit_writeback[0]),
    .eo_l0_rst_n            (east2_rst_n[0]),
    .eo_l1_cmd_valid        (east2_cmd_valid[1]),
    .eo_l1_cmd              (east2_cmd[1]),
    .eo_l1_data_valid       (east2_data_valid[1]),
    .eo_l1_data             (east2_data[1]),
    .eo_l1_data_fill        (east2_data_fill[1]),
    .eo_l1_data_slot        (east2_data_slot[1]),
    .eo_l1_data_beat        (east2_data_beat[1]),
    .eo_l1_credit_memory    (east2_credit_memory[1]),
    .eo_l1_credit_snoop     (east2_credit_snoop[1]),
    .eo_l1_credit_writeback (east2_credit_writeback[1]),
    .eo_l1_rst_n            (east2_rst_n[1]),
    .eo_l2_cmd_valid        (),
    .eo_l2_cmd              (),
    .eo_l2_data_valid       (),
    .eo_l2_data             (),
    .eo_l2_data_fill        (),
    .eo_l2_data_slot        (),
    .eo_l2_data_beat        (),
    .eo_l2_credit_memory    (),
    .eo_l2_credit_snoop     (),
    .eo_l2_credit_writeback (),
    .eo_l2_rst_n            (),
    .ei_l0_rsp_valid        (west2_rsp_valid[0]),
    .ei_l0_rsp_kind         (west2_rsp_kind[0]),
    .ei_l0_rsp_port         (west2_rsp_port[0]),
    .ei_l0_rsp_id           (west2_rsp_id[0]),
    .ei_l0_rsp_beat         (west2_rsp_beat[0]),
    .ei_l0_rsp_data         (west2_rsp_data[0]),
    .ei_l0_mem_valid        (west2_mem_valid[0]),
    .ei_l0_mem_write        (west2_mem_write[0]),
    .ei_l0_mem_line         (west2_mem_line[0]),
    .ei_l0_mem_slot         (west2_mem_slot[0]),
    .ei_l0_snp_valid        (west2_snp_valid[0]),
    .ei_l0_snp_line         (west2_snp_line[0]),
    .ei_l0_snp_targets      (west2_snp_targets[0]),
    .ei_l0_snp_slot         (west2_snp_slot[0]),
    .ei_l0_credit           (west2_credit[0]),
    .ei_l0_return_request   (west2_return_request[0]),
    .ei_l0_victim_request   (west2_victim_request[0]),
    .ei_l0_ready            (west2_ready[0]),
    .ei_l0_event            (west2_event[0]),
    .ei_l0_ecc_record       (west2_ecc_record[0]),
    .ei_l1_rsp_valid        (west2_rsp_valid[1]),
    .ei_l1_rsp_kind         (west2_rsp_kind[1]),
    .ei_l1_rsp_port         (west2_rsp_port[1]),
    .ei_l1_rsp_id           (west2_rsp_id[1]),
    .ei_l1_rsp_beat         (west2_rsp_beat[1]),
    .ei_l1_rsp_data         (west2_rsp_data[1]),
    .ei_l1_mem_valid        (west2_mem_valid[1]),
    .ei_l1_mem_write        (west2_mem_write[1]),
    .ei_l1_mem_line         (west2_mem_line[1]),
    .ei_l1_mem_slot         (west2_mem_slot[1]),
    .ei_l1_snp_valid        (west2_snp_valid[1]),
    .ei_l1_snp_line         (west2_snp_line[1]),
    .ei_l1_snp_targets      (west2_snp_targets[1]),
    .ei_l1_snp_slot         (west2_snp_slot[1]),
    .ei_l1_credit           (west2_credit[1]),
    .ei_l1_return_request   (west2_return_request[1]),
    .ei_l1_victim_request   (west2_victim_request[1]),
    .ei_l1_ready            (west2_ready[1]),
    .ei_l1_event            (west2_event[1]),
    .ei_l1_ecc_record       (west2_ecc_record[1]),
    .ei_l2_rsp_valid        (west2_rsp_valid[2]),
    .ei_l2_rsp_kind         (west2_rsp_kind[2]),
    .ei_l2_rsp_port         (west2_rsp_port[2]),
    .ei_l2_rsp_id           (west2_rsp_id[2]),
    .ei_l2_rsp_beat         (west2_rsp_beat[2]),
    .ei_l2_rsp_data         (west2_rsp_data[2]),
    .ei_l2_mem_valid        (west2_mem_valid[2]),
    .ei_l2_mem_write        (west2_mem_write[2]),
    .ei_l2_mem_line         (west2_mem_line[2]),
    .ei_l2_mem_slot         (west2_mem_slot[2]),
    .ei_l2_snp_valid        (west2_snp_valid[2]),
    .ei_l2_snp_line         (west2_snp_line[2]),
    .ei_l2_snp_targets      (west2_snp_targets[2]),
    .ei_l2_snp_slot         (west2_snp_slot[2]),
    .ei_l2_credit           (west2_credit[2]),
    .ei_l2_return_request   (west2_return_request[2]),
    .ei_l2_victim_request   (west2_victim_request[2]),
    .ei_l2_ready            (west2_ready[2]),
    .ei_l2_event            (west2_event[2]),
    .ei_l2_ecc_record       (west2_ecc_record[2])
  );

  slc_bank u_bank2 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .wi_l0_cmd_valid        (east2_cmd_valid[0]),
    .wi_l0_cmd              (east2_cmd[0]),
    .wi_l0_data_valid       (east2_data_valid[0]),
    .wi_l0_data             (east2_data[0]),
    .wi_l0_data_fill        (east2_data_fill[0]),
    .wi_l0_data_slot        (east2_data_slot[0]),
    .wi_l0_data_beat        (east2_data_beat[0]),
    .wi_l0_credit_memory    (east2_credit_memory[0]),
    .wi_l0_credit_snoop     (east2_credit_snoop[0]),
    .wi_l0_credit_writeback (east2_credit_writeback[0]),
    .wi_l0_rst_n            (east2_rst_n[0]),
    .wi_l1_cmd_valid        (east2_cmd_valid[1]),
    .wi_l1_cmd              (east2_cmd[1]),
    .wi_l1_data_valid       (east2_data_valid[1]),
    .wi_l1_data             (east2_data[1]),
    .wi_l1_data_fill        (east2_data_fill[1]),
    .wi_l1_data_slot        (east2_data_slot[1]),
    .wi_l1_data_beat        (east2_data_beat[1]),
    .wi_l1_credit_memory    (east2_credit_memory[1]),
    .wi_l1_credit_snoop     (east2_credit_snoop[1]),
    .wi_l1_credit_writeback (east2_credit_writeback[1]),
    .wi_l1_rst_n            (east2_rst_n[1]),
    .wi_l2_cmd_valid        (1'b0),
    .wi_l2_cmd              ('0),
    .wi_l2_data_valid       (1'b0),
    .wi_l2_data             ('0),
    .wi_l2_data_fill        (1'b0),
    .wi_l2_data_slot        ('0),
    .wi_l2_data_beat        (1'b0),
    .wi_l2_credit_memory    (1'b0),
    .wi_l2_credit_snoop     (1'b0),
    .wi_l2_credit_writeback (1'b0),
    .wi_l2_rst_n            (1'b0),
    .wi_l3_cmd_valid        (1'b0),
    .wi_l3_cmd              ('0),
    .wi_l3_data_valid       (1'b0),
    .wi_l3_data             ('0),
    .wi_l3_data_fill        (1'b0),
    .wi_l3_data_slot        ('0),
    .wi_l3_data_beat        (1'b0),
    .wi_l3_credit_memory    (1'b0),
    .wi_l3_credit_snoop     (1'b0),
    .wi_l3_credit_writeback (1'b0),
    .wi_l3_rst_n            (1'b0),
    .wo_l0_rsp_valid        (west2_rsp_valid[0]),
    .wo_l0_rsp_kind         (west2_rsp_kind[0]),
    .wo_l0_rsp_port         (west2_rsp_port[0]),
    .wo_l0_rsp_id           (west2_rsp_id[0]),
    .wo_l0_rsp_beat         (west2_rsp_beat[0]),
    .wo_l0_rsp_data         (west2_rsp_data[0]),
    .wo_l0_mem_valid        (west2_mem_valid[0]),
    .wo_l0_mem_write        (west2_mem_write[0]),
    .wo_l0_mem_line         (west2_mem_line[0]),
    .wo_l0_mem_slot         (west2_mem_slot[0]),
    .wo_l0_snp_valid        (west2_snp_valid[0]),
    .wo_l0_snp_line         (west2_snp_line[0]),
    .wo_l0_snp_targets      (west2_snp_targets[0]),
    .wo_l0_snp_slot         (west2_snp_slot[0]),
    .wo_l0_credit           (west2_credit[0]),
    .wo_l0_return_request   (west2_return_request[0]),
    .wo_l0_victim_request   (west2_victim_request[0]),
    .wo_l0_ready            (west2_ready[0]),
    .wo_l0_event            (west2_event[0]),
    .wo_l0_ecc_record       (west2_ecc_record[0]),
    .wo_l1_rsp_valid        (west2_rsp_valid[1]),
    .wo_l1_rsp_kind         (west2_rsp_kind[1]),
    .wo_l1_rsp_port         (west2_rsp_port[1]),
    .wo_l1_rsp_id           (west2_rsp_id[1]),
    .wo_l1_rsp_beat         (west2_rsp_beat[1]),
    .wo_l1_rsp_data         (west2_rsp_data[1]),
    .wo_l1_mem_valid        (west2_mem_valid[1]),
    .wo_l1_mem_write        (west2_mem_write[1]),
    .wo_l1_mem_line         (west2_mem_line[1]),
    .wo_l1_mem_slot         (west2_mem_slot[1]),
    .wo_l1_snp_valid        (west2_snp_valid[1]),
    .wo_l1_snp_line         (west2_snp_line[1]),
    .wo_l1_snp_targets      (west2_snp_targets[1]),
    .wo_l1_snp_slot         (west2_snp_slot[1]),
    .wo_l1_credit           (west2_credit[1]),
    .wo_l1_return_request   (west2_return_request[1]),
    .wo_l1_victim_request   (west2_victim_request[1]),
    .wo_l1_ready            (west2_ready[1]),
    .wo_l1_event            (west2_event[1]),
    .wo_l1_ecc_record       (west2_ecc_record[1]),
    .wo_l2_rsp_valid        (west2_rsp_valid[2]),
    .wo_l2_rsp_kind         (west2_rsp_kind[2]),
    .wo_l2_rsp_port         (west2_rsp_port[2]),
    .wo_l2_rsp_id           (west2_rsp_id[2]),
    .wo_l2_rsp_beat         (west2_rsp_beat[2]),
    .wo_l2_rsp_data         (west2_rsp_data[2]),
    .wo_l2_mem_valid        (west2_mem_valid[2]),
    .wo_l2_mem_write        (west2_mem_write[2]),
    .wo_l2_mem_line         (west2_mem_line[2]),
    .wo_l2_mem_slot         (west2_mem_slot[2]),
    .wo_l2_snp_valid        (west2_snp_valid[2]),
    .wo_l2_snp_line         (west2_snp_line[2]),
    .wo_l2_snp_targets      (west2_snp_targets[2]),
    .wo_l2_snp_slot         (west2_snp_slot[2]),
    .wo_l2_credit           (west2_credit[2]),
    .wo_l2_return_request   (west2_return_request[2]),
    .wo_l2_victim_request   (west2_victim_request[2]),
    .wo_l2_ready            (west2_ready[2]),
    .wo_l2_event            (west2_event[2]),
    .wo_l2_ecc_record       (west2_ecc_record[2]),
    .wo_l3_rsp_valid        (),
    .wo_l3_rsp_kind         (),
    .wo_l3_rsp_port         (),
    .wo_l3_rsp_id           (),
    .wo_l3_rsp_beat         (),
    .wo_l3_rsp_data         (),
    .wo_l3_mem_valid        (),
    .wo_l3_mem_write        (),
    .wo_l3_mem_line         (),
    .wo_l3_mem_slot         (),
    .wo_l3_snp_valid        (),
    .wo_l3_snp_line         (),
    .wo_l3_snp_targets      (),
    .wo_l3_snp_slot         (),
    .wo_l3_credit           (),
    .wo_l3_return_request   (),
    .wo_l3_victim_request   (),
    .wo_l3_ready            (),
    .wo_l3_event            (),
    .wo_l3_ecc_record       (),
    .eo_l0_cmd_valid        (east3_cmd_valid[0]),
    .eo_l0_cmd              (east3_cmd[0]),
    .eo_l0_data_valid       (east3_data_valid[0]),
    .eo_l0_data             (east3_data[0]),
    .eo_l0_data_fill        (east3_data_fill[0]),
    .eo_l0_data_slot        (east3_data_slot[0]),
    .eo_l0_data_beat        (east3_data_beat[0]),
    .eo_l0_credit_memory    (east3_credit_memory[0]),
    .eo_l0_credit_snoop     (east3_credit_snoop[0]),
    .eo_l0_credit_writeback (east3_credit_writeback[0]),
    .eo_l0_rst_n            (east3_rst_n[0]),
    .eo_l1_cmd_valid        (),
    .eo_l1_cmd              (),
    .eo_l1_data_valid       (),
    .eo_l1_data             (),
    .eo_l1_data_fill        (),
    .eo_l1_data_slot        (),
    .eo_l1_data_beat        (),
    .eo_l1_credit_memory    (),
    .eo_l1_credit_snoop     (),
    .eo_l1_credit_writeback (),
    .eo_l1_rst_n            (),
    .eo_l2_cmd_valid        (),
    .eo_l2_cmd              (),
    .eo_l2_data_valid       (),
    .eo_l2_data             (),
    .eo_l2_data_fill        (),
    .eo_l2_data_slot        (),
    .eo_l2_data_beat        (),
    .eo_l2_credit_memory    (),
    .eo_l2_credit_snoop     (),
    .eo_l2_credit_writeback (),
    .eo_l2_rst_n            (),
    .ei_l0_rsp_valid        (west3_rsp_valid[0]),
    .ei_l0_rsp_kind         (west3_rsp_kind[0]),
    .ei_l0_rsp_port         (west3_rsp_port[0]),
    .ei_l0_rsp_id           (west3_rsp_id[0]),
    .ei_l0_rsp_beat         (west3_rsp_beat[0]),
    .ei_l0_rsp_data         (west3_rsp_data[0]),
    .ei_l0_mem_valid        (west3_mem_valid[0]),
    .ei_l0_mem_write        (west3_mem_write[0]),
    .ei_l0_mem_line         (west3_mem_line[0]),
    .ei_l0_mem_slot         (west3_mem_slot[0]),
    .ei_l0_snp_valid        (west3_snp_valid[0]),
    .ei_l0_snp_line         (west3_snp_line[0]),
    .ei_l0_snp_targets      (west3_snp_targets[0]),
    .ei_l0_snp_slot         (west3_snp_slot[0]),
    .ei_l0_credit           (west3_credit[0]),
    .ei_l0_return_request   (west3_return_request[0]),
    .ei_l0_victim_request   (west3_victim_request[0]),
    .ei_l0_ready            (west3_ready[0]),
    .ei_l0_event            (west3_event[0]),
    .ei_l0_ecc_record       (west3_ecc_record[0]),
    .ei_l1_rsp_valid        (west3_rsp_valid[1]),
    .ei_l1_rsp_kind         (west3_rsp_kind[1]),
    .ei_l1_rsp_port         (west3_rsp_port[1]),
    .ei_l1_rsp_id           (west3_rsp_id[1]),
    .ei_l1_rsp_beat         (west3_rsp_beat[1]),
    .ei_l1_rsp_data         (west3_rsp_data[1]),
    .ei_l1_mem_valid        (west3_mem_valid[1]),
    .ei_l1_mem_write        (west3_mem_write[1]),
    .ei_l1_mem_line         (west3_mem_line[1]),
    .ei_l1_mem_slot         (west3_mem_slot[1]),
    .ei_l1_snp_valid        (west3_snp_valid[1]),
    .ei_l1_snp_line         (west3_snp_line[1]),
    .ei_l1_snp_targets      (west3_snp_targets[1]),
    .ei_l1_snp_slot         (west3_snp_slot[1]),
    .ei_l1_credit           (west3_credit[1]),
    .ei_l1_return_request   (west3_return_request[1]),
    .ei_l1_victim_request   (west3_victim_request[1]),
    .ei_l1_ready            (west3_ready[1]),
    .ei_l1_event            (west3_event[1]),
    .ei_l1_ecc_record       (west3_ecc_record[1]),
    .ei_l2_rsp_valid        (west3_rsp_valid[2]),
    .ei_l2_rsp_kind         (west3_rsp_kind[2]),
    .ei_l2_rsp_port         (west3_rsp_port[2]),
    .ei_l2_rsp_id           (west3_rsp_id[2]),
    .ei_l2_rsp_beat         (west3_rsp_beat[2]),
    .ei_l2_rsp_data         (west3_rsp_data[2]),
    .ei_l2_mem_valid        (west3_mem_valid[2]),
    .ei_l2_mem_write        (west3_mem_write[2]),
    .ei_l2_mem_line         (west3_mem_line[2]),
    .ei_l2_mem_slot         (west3_mem_slot[2]),
    .ei_l2_snp_valid        (west3_snp_valid[2]),
    .ei_l2_snp_line         (west3_snp_line[2]),
    .ei_l2_snp_targets      (west3_snp_targets[2]),
    .ei_l2_snp_slot         (west3_snp_slot[2]),
    .ei_l2_credit           (west3_credit[2]),
    .ei_l2_return_request   (west3_return_request[2]),
    .ei_l2_victim_request   (west3_victim_request[2]),
    .ei_l2_ready            (west3_ready[2]),
    .ei_l2_event            (west3_event[2]),
    .ei_l2_ecc_record       (west3_ecc_record[2])
  );

  slc_bank u_bank3 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .wi_l0_cmd_valid        (east3_cmd_valid[0]),
    .wi_l0_cmd              (east3_cmd[0]),
    .wi_l0_data_valid       (east3_data_valid[0]),
    .wi_l0_data             (east3_data[0]),
    .wi_l0_data_fill        (east3_data_fill[0]),
    .wi_l0_data_slot        (east3_data_slot[0]),
    .wi_l0_data_beat        (east3_data_beat[0]),
    .wi_l0_credit_memory    (east3_credit_memory[0]),
    .wi_l0_credit_snoop     (east3_credit_snoop[0]),
    .wi_l0_credit_writeback (east3_credit_writeback[0]),
    .wi_l0_rst_n            (east3_rst_n[0]),
    .wi_l1_cmd_valid        (1'b0),
    .wi_l1_cmd              ('0),
    .wi_l1_data_valid       (1'b0),
    .wi_l1_data             ('0),
    .wi_l1_data_fill        (1'b0),
    .wi_l1_data_slot        ('0),
    .wi_l1_data_beat        (1'b0),
    .wi_l1_credit_memory    (1'b0),
    .wi_l1_credit_snoop     (1'b0),
    .wi_l1_credit_writeback (1'b0),
    .wi_l1_rst_n            (1'b0),
    .wi_l2_cmd_valid        (1'b0),
    .wi_l2_cmd              ('0),
    .wi_l2_data_valid       (1'b0),
    .wi_l2_data             ('0),
    .wi_l2_data_fill        (1'b0),
    .wi_l2_data_slot        ('0),
    .wi_l2_data_beat        (1'b0),
    .wi_l2_credit_memory    (1'b0),
    .wi_l2_credit_snoop     (1'b0),
    .wi_l2_credit_writeback (1'b0),
    .wi_l2_rst_n            (1'b0),
    .wi_l3_cmd_valid        (1'b0),
    .wi_l3_cmd              ('0),
    .wi_l3_data_valid       (1'b0),
    .wi_l3_data             ('0),
    .wi_l3_data_fill        (1'b0),
    .wi_l3_data_slot        ('0),
    .wi_l3_data_beat        (1'b0),
    .wi_l3_credit_memory    (1'b0),
    .wi_l3_credit_snoop     (1'b0),
    .wi_l3_credit_writeback (1'b0),
    .wi_l3_rst_n            (1'b0),
    .wo_l0_rsp_valid        (west3_rsp_valid[0]),
    .wo_l0_rsp_kind         (west3_rsp_kind[0]),
    .wo_l0_rsp_port         (west3_rsp_port[0]),
    .wo_l0_rsp_id           (west3_rsp_id[0]),
    .wo_l0_rsp_beat         (west3_rsp_beat[0]),
    .wo_l0_rsp_data         (west3_rsp_data[0]),
    .wo_l0_mem_valid        (west3_mem_valid[0]),
    .wo_l0_mem_write        (west3_mem_write[0]),
    .wo_l0_mem_line         (west3_mem_line[0]),
    .wo_l0_mem_slot         (west3_mem_slot[0]),
    .wo_l0_snp_valid        (west3_snp_valid[0]),
    .wo_l0_snp_line         (west3_snp_line[0]),
    .wo_l0_snp_targets      (west3_snp_targets[0]),
    .wo_l0_snp_slot         (west3_snp_slot[0]),
    .wo_l0_credit           (west3_credit[0]),
    .wo_l0_return_request   (west3_return_request[0]),
    .wo_l0_victim_request   (west3_victim_request[0]),
    .wo_l0_ready            (west3_ready[0]),
    .wo_l0_event            (west3_event[0]),
    .wo_l0_ecc_record       (west3_ecc_record[0]),
    .wo_l1_rsp_valid        (west3_rsp_valid[1]),
    .wo_l1_rsp_kind         (west3_rsp_kind[1]),
    .wo_l1_rsp_port         (west3_rsp_port[1]),
    .wo_l1_rsp_id           (west3_rsp_id[1]),
    .wo_l1_rsp_beat         (west3_rsp_beat[1]),
    .wo_l1_rsp_data         (west3_rsp_data[1]),
    .wo_l1_mem_valid        (west3_mem_valid[1]),
    .wo_l1_mem_write        (west3_mem_write[1]),
    .wo_l1_mem_line         (west3_mem_line[1]),
    .wo_l1_mem_slot         (west3_mem_slot[1]),
    .wo_l1_snp_valid        (west3_snp_valid[1]),
    .wo_l1_snp_line         (west3_snp_line[1]),
    .wo_l1_snp_targets      (west3_snp_targets[1]),
    .wo_l1_snp_slot         (west3_snp_slot[1]),
    .wo_l1_credit           (west3_credit[1]),
    .wo_l1_return_request   (west3_return_request[1]),
    .wo_l1_victim_request   (west3_victim_request[1]),
    .wo_l1_ready            (west3_ready[1]),
    .wo_l1_event            (west3_event[1]),
    .wo_l1_ecc_record       (west3_ecc_record[1]),
    .wo_l2_rsp_valid        (west3_rsp_valid[2]),
    .wo_l2_rsp_kind         (west3_rsp_kind[2]),
    .wo_l2_rsp_port         (west3_rsp_port[2]),
    .wo_l2_rsp_id           (west3_rsp_id[2]),
    .wo_l2_rsp_beat         (west3_rsp_beat[2]),
    .wo_l2_rsp_data         (west3_rsp_data[2]),
    .wo_l2_mem_valid        (west3_mem_valid[2]),
    .wo_l2_mem_write        (west3_mem_write[2]),
    .wo_l2_mem_line         (west3_mem_line[2]),
    .wo_l2_mem_slot         (west3_mem_slot[2]),
    .wo_l2_snp_valid        (west3_snp_valid[2]),
    .wo_l2_snp_line         (west3_snp_line[2]),
    .wo_l2_snp_targets      (west3_snp_targets[2]),
    .wo_l2_snp_slot         (west3_snp_slot[2]),
    .wo_l2_credit           (west3_credit[2]),
    .wo_l2_return_request   (west3_return_request[2]),
    .wo_l2_victim_request   (west3_victim_request[2]),
    .wo_l2_ready            (west3_ready[2]),
    .wo_l2_event            (west3_event[2]),
    .wo_l2_ecc_record       (west3_ecc_record[2]),
    .wo_l3_rsp_valid        (),
    .wo_l3_rsp_kind         (),
    .wo_l3_rsp_port         (),
    .wo_l3_rsp_id           (),
    .wo_l3_rsp_beat         (),
    .wo_l3_rsp_data         (),
    .wo_l3_mem_valid        (),
    .wo_l3_mem_write        (),
    .wo_l3_mem_line         (),
    .wo_l3_mem_slot         (),
    .wo_l3_snp_valid        (),
    .wo_l3_snp_line         (),
    .wo_l3_snp_targets      (),
    .wo_l3_snp_slot         (),
    .wo_l3_credit           (),
    .wo_l3_return_request   (),
    .wo_l3_victim_request   (),
    .wo_l3_ready            (),
    .wo_l3_event            (),
    .wo_l3_ecc_record       (),
    .eo_l0_cmd_valid        (),
    .eo_l0_cmd              (),
    .eo_l0_data_valid       (),
    .eo_l0_data             (),
    .eo_l0_data_fill        (),
    .eo_l0_data_slot        (),
    .eo_l0_data_beat        (),
    .eo_l0_credit_memory    (),
    .eo_l0_credit_snoop     (),
    .eo_l0_credit_writeback (),
    .eo_l0_rst_n            (),
    .eo_l1_cmd_valid        (),
    .eo_l1_cmd              (),
    .eo_l1_data_valid       (),
    .eo_l1_data             (),
    .eo_l1_data_fill        (),
    .eo_l1_data_slot        (),
    .eo_l1_data_beat        (),
    .eo_l1_credit_memory    (),
    .eo_l1_credit_snoop     (),
    .eo_l1_credit_writeback (),
    .eo_l1_rst_n            (),
    .eo_l2_cmd_valid        (),
    .eo_l2_cmd              (),
    .eo_l2_data_valid       (),
    .eo_l2_data             (),
    .eo_l2_data_fill        (),
    .eo_l2_data_slot        (),
    .eo_l2_data_beat        (),
    .eo_l2_credit_memory    (),
    .eo_l2_credit_snoop     (),
    .eo_l2_credit_writeback (),
    .eo_l2_rst_n            (),
    .ei_l0_rsp_valid        (1'b0),
    .ei_l0_rsp_kind         ('0),
    .ei_l0_rsp_port         (1'b0),
    .ei_l0_rsp_id           ('0),
    .ei_l0_rsp_beat         (1'b0),
    .ei_l0_rsp_data         ('0),
    .ei_l0_mem_valid        (1'b0),
    .ei_l0_mem_write        (1'b0),
    .ei_l0_mem_line         ('0),
    .ei_l0_mem_slot         ('0),
    .ei_l0_snp_valid        (1'b0),
    .ei_l0_snp_line         ('0),
    .ei_l0_snp_targets      ('0),
    .ei_l0_snp_slot         ('0),
    .ei_l0_credit           (1'b0),
    .ei_l0_return_request   ('0),
    .ei_l0_victim_request   (1'b0),
    .ei_l0_ready            (1'b0),
    .ei_l0_event            ('0),
    .ei_l0_ecc_record       ('0),
    .ei_l1_rsp_valid        (1'b0),
    .ei_l1_rsp_kind         ('0),
    .ei_l1_rsp_port         (1'b0),
    .ei_l1_rsp_id           ('0),
    .ei_l1_rsp_beat         (1'b0),
    .ei_l1_rsp_data         ('0),
    .ei_l1_mem_valid        (1'b0),
    .ei_l1_mem_write        (1'b0),
    .ei_l1_mem_line         ('0),
    .ei_l1_mem_slot         ('0),
    .ei_l1_snp_valid        (1'b0),
    .ei_l1_snp_line         ('0),
    .ei_l1_snp_targets      ('0),
    .ei_l1_snp_slot         ('0),
    .ei_l1_credit           (1'b0),
    .ei_l1_return_request   ('0),
    .ei_l1_victim_request   (1'b0),
    .ei_l1_ready            (1'b0),
    .ei_l1_event            ('0),
    .ei_l1_ecc_record       ('0),
    .ei_l2_rsp_valid        (1'b0),
    .ei_l2_rsp_kind         ('0),
    .ei_l2_rsp_port         (1'b0),
    .ei_l2_rsp_id           ('0),
    .ei_l2_rsp_beat         (1'b0),
    .ei_l2_rsp_data         ('0),
    .ei_l2_mem_valid        (1'b0),
    .ei_l2_mem_write        (1'b0),
    .ei_l2_mem_line         ('0),
    .ei_l2_mem_slot         ('0),
    .ei_l2_snp_valid        (1'b0),
    .ei_l2_snp_line         ('0),
    .ei_l2_snp_targets      ('0),
    .ei_l2_snp_slot         ('0),
    .ei_l2_credit           (1'b0),
    .ei_l2_return_request   ('0),
    .ei_l2_victim_request   (1'b0),
    .ei_l2_ready            (1'b0),
    .ei_l2_event            ('0),
    .ei_l2_ecc_record       ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
