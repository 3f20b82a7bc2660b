// APB side of the register handshake

module slc_apb_bridge (
  input  logic        apb_pclk,
  input  logic        reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic start;

  slc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Start only after the previous handshake has fully returned to idle
  assign start = apb_psel && apb_penable && !request && !acknowledge_sync && !apb_pready;

  // Drop the request in the cycle in which the master takes apb_pready, not
  // before. The register side keeps a write for replay until the request
  // falls, so a reset of clk up to that edge applies the write again.
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (apb_pready) begin
        request <= 1'b0;
      end else if (request && acknowledge_sync) begin
        apb_pready <= 1'b1;
        apb_prdata <= response_rdata;
        apb_pslverr <= response_error;
      end
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

endmodule
