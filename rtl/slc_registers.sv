// Control, status and event registers

module slc_registers
  import slc_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            apb_reset_n,

  input  logic            request,
  input  logic            request_write,
  input  logic [11:0]     request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            acknowledge,
  output logic [31:0]     response_rdata,
  output logic            response_error,

  input  logic [3:0]      bank_ready,
  input  logic [3:0][8:0] bank_event,
  input  logic [3:0][10:0] bank_ecc_record
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4301;
  localparam int COUNTERS = 8;

  logic        request_sync;
  logic [1:0]  reset_n_delay;
  logic        reset_n_late;
  logic        access;
  logic        write_control;
  logic        replay_valid;
  logic        replay_enable;
  logic        counters_enable;
  logic        clear_counters;
  logic        clear_log;
  logic [31:0] counter [4][COUNTERS];
  logic [COUNTERS-1:0] low_full [4];
  logic        log_valid;
  logic        log_uncorrectable;
  logic [1:0]  log_bank;
  logic [10:0] log_record;
  logic        capture;
  logic        capture_uncorrectable;
  logic [1:0]  capture_bank;
  logic [10:0] capture_record;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;

  slc_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Serve an access once per request level. The first two cycles after reset
  // belong to the replay below, so an access waits for them.
  always_ff @(posedge clk) begin
    reset_n_delay <= {reset_n_delay[0], reset_n};
  end

  assign reset_n_late = reset_n_delay[1];

  assign access = request_sync && !acknowledge && reset_n_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Decode reads, taking each counter as it stands in this cycle
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if ((request_addr[11:7] == 5'b00010) && (request_addr[1:0] == 2'b00)) begin
      read_value = counter[request_addr[6:5]][request_addr[4:2]];
    end else begin
      case (request_addr)
        12'h000: read_value = ID_VALUE;
        12'h004: read_value = {31'd0, counters_enable};
        12'h008: read_value = {28'd0, bank_ready};
        12'h010: read_value = log_valid ? {1'b1, log_uncorrectable, 16'd0, log_bank, 1'b0, log_record} : 32'd0;
        12'h014: read_value = '0;
        default: read_error = 1'b1;
      endcase
    end
  end

  assign write_error = (request_addr != 12'h004) && (request_addr != 12'h014);
  assign clear_counters = access && request_write && (request_addr == 12'h004) && request_wdata[1];
  assign clear_log = access && request_write && (request_addr == 12'h014);
  assign write_control = access && request_write && (request_addr == 12'h004);

  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= request_write ? 32'd0 : read_value;
      response_error <= request_write ? write_error : read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counters_enable <= 1'b1;
    end else if (write_control) begin
      counters_enable <= request_wdata[0];
    end else if (!reset_n_late && replay_valid) begin
      counters_enable <= replay_enable;
    end
  end

  // Keep a CONTROL write until the APB side has dropped its request, which
  // it does when the master takes apb_pready. The flag stops following the
  // request at the third edge after rst_n falls, where the synchronized
  // request shows the APB side one clk edge after the reset began, so a
  // master that takes apb_pready on the edge of the reset has completed.
  // A write not taken by then is applied again once the reset ends. Only
  // apb_presetn clears the flag, so it survives rst_n.
  always_ff @(posedge clk) begin
    if (!apb_reset_n) begin
      replay_valid <= 1'b0;
    end else if (reset_n_late) begin
      if (write_control) begin
        replay_valid <= 1'b1;
      end else if (!request_sync) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_control) begin
      replay_enable <= request_wdata[0];
    end
  end

  // Count every event pulse. Each counter is two halves, and a registered
  // flag that marks the low half as all ones carries into the high half, so
  // neither half waits for the other's carry.
  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          counter[b][i] <= '0;
          low_full[b][i] <= 1'b0;
        end
      end
    end else if (counters_enable) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (bank_event[b][i]) begin
            counter[b][i][15:0] <= counter[b][i][15:0] + 16'd1;
            low_full[b][i] <= (counter[b][i][15:0] == 16'hFFFE);
            if (low_full[b][i]) begin
              counter[b][i][31:16] <= counter[b][i][31:16] + 16'd1;
            end
          end
        end
      end
    end
  end

  // Log the first directory error since the last clear, lowest bank first
  always_comb begin
    capture = 1'b0;
    capture_uncorrectable = 1'b0;
    capture_bank = '0;
    capture_record = '0;
    for (int b = 3; b >= 0; b--) begin
      if (bank_event[b][EVENT_ECC_CORRECTED] || bank_event[b][EVENT_ECC_UNCORRECTABLE]) begin
        capture = 1'b1;
        capture_uncorrectable = bank_event[b][EVENT_ECC_UNCORRECTABLE];
        capture_bank = 2'(b);
        capture_record = bank_ecc_record[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_valid <= 1'b0;
    end else if (clear_log || !log_valid) begin
      log_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if ((clear_log || !log_valid) && capture) begin
      log_uncorrectable <= capture_uncorrectable;
      log_bank <= capture_bank;
      log_record <= capture_record;
    end
  end

endmodule
