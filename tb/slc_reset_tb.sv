// Reset harness of slc_top

`timescale 1ns/1ps

module slc_reset_tb;

  // Minimum reset lengths and the clearing time
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;
  localparam real CLK_HALF_NS = 0.357;
  localparam real PCLK_HALF_NS = 5.0;

  localparam int CONTROLS = 17;
  localparam int FIRST_APB_CONTROL = 15;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n;
  logic apb_presetn;

  // Inputs held idle
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic up0_req_valid = 1'b0;
  logic [127:0] up0_req_payload = '0;
  logic up0_wd_valid = 1'b0;
  logic [255:0] up0_wd_data = '0;
  logic up1_req_valid = 1'b0;
  logic [127:0] up1_req_payload = '0;
  logic up1_wd_valid = 1'b0;
  logic [255:0] up1_wd_data = '0;
  logic snp_ready = 1'b0;
  logic axi_awready = 1'b0;
  logic axi_wready = 1'b0;
  logic [7:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  logic axi_arready = 1'b0;
  logic [7:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Outputs
  logic [18:0] scan_out;
  logic up0_req_ready;
  logic up0_wd_ready;
  logic up0_rd_valid;
  logic [1:0] up0_rd_resp;
  logic [7:0] up0_rd_id;
  logic up0_rd_last;
  logic [255:0] up0_rd_data;
  logic up1_req_ready;
  logic up1_wd_ready;
  logic up1_rd_valid;
  logic [1:0] up1_rd_resp;
  logic [7:0] up1_rd_id;
  logic up1_rd_last;
  logic [255:0] up1_rd_data;
  logic snp_valid;
  logic [63:0] snp_payload;
  logic [7:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_bready;
  logic [7:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_rready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  slc_top dut (.*);

  // Control outputs, APB last
  logic [CONTROLS-1:0] control;
  string control_names [CONTROLS] = '{
    "up0_req_ready", "up0_wd_ready", "up0_rd_valid", "up0_rd_last",
    "up1_req_ready", "up1_wd_ready", "up1_rd_valid", "up1_rd_last",
    "snp_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready",
    "apb_pready", "apb_pslverr"};

  assign control = {apb_pslverr, apb_pready,
                    axi_rready, axi_arvalid, axi_bready, axi_wlast, axi_wvalid, axi_awvalid, snp_valid,
                    up1_rd_last, up1_rd_valid, up1_wd_ready, up1_req_ready,
                    up0_rd_last, up0_rd_valid, up0_wd_ready, up0_req_ready};

  int rst_cycles = RESET_CLK_CYCLES;
  int presetn_cycles = RESET_PCLK_CYCLES;
  int watch_cycles = WATCH_CYCLES;
  bit apb_released = 1'b0;
  int first_x [CONTROLS];
  int x_cycles [CONTROLS];

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) apb_pclk = ~apb_pclk;

  // Read the reset lengths
  initial begin
    if ($value$plusargs("rst_cycles=%d", rst_cycles)) begin end
    if ($value$plusargs("presetn_cycles=%d", presetn_cycles)) begin end
    if ($value$plusargs("watch_cycles=%d", watch_cycles)) begin end
    for (int index = 0; index < CONTROLS; index++) begin
      first_x[index] = -1;
      x_cycles[index] = 0;
    end
  end

  // Drive apb_presetn
  // A length of 0 leaves the reset high from time zero, so the start state is never cleared.
  initial begin
    #0;
    apb_presetn = (presetn_cycles == 0);
    repeat (presetn_cycles) @(posedge apb_pclk);
    #(PCLK_HALF_NS);
    apb_presetn = 1'b1;
    apb_released = 1'b1;
  end

  // Drive rst_n and watch the outputs
  initial begin
    #0;
    rst_n = (rst_cycles == 0);
    $display("reset_sim: rst_n low for %0d clk cycles, apb_presetn low for %0d apb_pclk cycles",
             rst_cycles, presetn_cycles);
    repeat (rst_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_sim: rst_n rises at %0.3f ns, watching %0d control outputs for %0d clk cycles",
             $realtime, CONTROLS, watch_cycles);

    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (index >= FIRST_APB_CONTROL && !apb_released) begin
          continue;
        end
        if ($isunknown(control[index])) begin
          if (first_x[index] < 0) begin
            first_x[index] = cycle;
          end
          x_cycles[index]++;
        end
      end
      if (cycle % 100 == 99) begin
        $display("reset_sim: cycle %0d after rst_n", cycle + 1);
      end
    end

    report();
    $finish;
  end

  // Report every control output and the data buses
  task automatic report();
    int unknown = 0;
    string data_x = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_x[index] < 0) begin
        $display("reset_sim: known %s", control_names[index]);
      end else begin
        unknown++;
        $display("reset_sim: X %s from cycle %0d, in %0d of %0d cycles",
                 control_names[index], first_x[index], x_cycles[index], watch_cycles);
      end
    end
    if ($isunknown(up0_rd_data) || $isunknown(up0_rd_id) || $isunknown(up0_rd_resp)) data_x = {data_x, " up0_rd_*"};
    if ($isunknown(up1_rd_data) || $isunknown(up1_rd_id) || $isunknown(up1_rd_resp)) data_x = {data_x, " up1_rd_*"};
    if ($isunknown(snp_payload)) data_x = {data_x, " snp_payload"};
    if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) data_x = {data_x, " axi_aw*"};
    if ($isunknown({axi_wdata, axi_wstrb})) data_x = {data_x, " axi_wdata/wstrb"};
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) data_x = {data_x, " axi_ar*"};
    if ($isunknown(apb_prdata)) data_x = {data_x, " apb_prdata"};
    if ($isunknown(scan_out)) data_x = {data_x, " scan_out"};
    $display("reset_sim: not judged, X at the end:%s", data_x == "" ? " none" : data_x);
    $display("reset_sim: summary %0d of %0d control outputs X after reset", unknown, CONTROLS);
  endtask

endmodule
