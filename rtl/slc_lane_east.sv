// Eastbound lane driver

module slc_lane_east #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 issue_valid,
  input  logic                 issue_from_one,
  input  logic [1:0][63:0]     head_cmd,
  input  logic                 data_issue_valid,
  input  logic                 data_from_one,
  input  logic                 reserved_valid,
  input  logic [63:0]          reserved_cmd,
  input  logic [1:0]           fast_valid,
  input  logic [1:0][63:0]     stage_cmd,

  input  logic [1:0]           wd_read_valid,
  input  logic [1:0][1:0]      wd_read_lane,
  input  logic [1:0]           wd_read_beat,
  input  logic [1:0][255:0]    wd_read_data,
  input  logic [1:0][5:0]      wd_read_data_slot,

  input  logic                 fill_valid,
  input  logic [255:0]         fill_data,
  input  logic [5:0]           fill_slot,
  input  logic                 fill_beat,
  output logic                 fill_taken,

  input  logic                 credit_memory,
  input  logic                 credit_snoop,
  input  logic                 credit_writeback,

  output logic                 lane_cmd_valid,
  output logic [63:0]          lane_cmd,
  output logic                 lane_data_valid,
  output logic [255:0]         lane_data,
  output logic                 lane_data_fill,
  output logic [5:0]           lane_data_slot,
  output logic                 lane_data_beat,
  output logic                 lane_credit_memory,
  output logic                 lane_credit_snoop,
  output logic                 lane_credit_writeback,
  output logic                 lane_rst_n
);

  // Bank 0 waits six cycles behind the issue register, bank 1 four and bank 2
  // two, so that every bank answers a command at the same cycle after its
  // issue. Bank 3 takes its lane straight from the issue register.
  localparam int PAD = 2 * (3 - LANE);

  logic        chain_valid [2];
  logic        chain_from_one;
  logic [63:0] chain_cmd;
  logic        point_valid;
  logic [63:0] early_cmd;
  logic        issue_q_valid;
  logic        issue_point_valid;
  logic [3:0]  issue_q_from_one;
  logic [3:0]  fast_q [2];
  logic [63:0] issue_q_cmd [2];
  logic [63:0] issue_cmd;
  logic [1:0]  write_hit;

  // Hold data-carrying commands two cycles while their beats are read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid[0] <= 1'b0;
      chain_valid[1] <= 1'b0;
    end else begin
      chain_valid[0] <= data_issue_valid;
      chain_valid[1] <= chain_valid[0];
    end
  end

  // Take the command from its head a cycle after the grant, when the select
  // is a register. The head is popped only then, so it is still in place.
  always_ff @(posedge clk) begin
    chain_from_one <= data_from_one;
    chain_cmd <= chain_from_one ? head_cmd[1] : head_cmd[0];
  end

  // Merge the command sources at the issue point. Port 1's head has an issue
  // register of its own, so that the port select of a grant, the latest signal
  // here, reaches a few register bits and no wide multiplexer. A read taken at
  // the pins is already in its port's ingress register in the next cycle, and
  // the lane takes it from there. It is never valid with a registered command,
  // because it is taken only when the slot is free.
  assign early_cmd = chain_valid[1] ? chain_cmd : (reserved_valid ? reserved_cmd : head_cmd[0]);
  assign point_valid = issue_valid || reserved_valid || chain_valid[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q_valid <= 1'b0;
    end else begin
      issue_q_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_q_from_one <= {4{issue_from_one}};
    fast_q[0] <= {4{fast_valid[0]}};
    fast_q[1] <= {4{fast_valid[1]}};
    issue_q_cmd[0] <= early_cmd;
    issue_q_cmd[1] <= head_cmd[1];
  end

  // Keep the grant of a read at the pins off the valid register, whose other
  // inputs come late from the scheduler
  assign issue_point_valid = issue_q_valid || fast_q[0][0] || fast_q[1][0];

  // Select in sixteen-bit groups, each from its own copies of the selects
  for (genvar g = 0; g < 4; g++) begin : g_select
    always_comb begin
      if (fast_q[1][g]) begin
        issue_cmd[16 * g +: 16] = stage_cmd[1][16 * g +: 16];
      end else if (fast_q[0][g]) begin
        issue_cmd[16 * g +: 16] = stage_cmd[0][16 * g +: 16];
      end else if (issue_q_from_one[g]) begin
        issue_cmd[16 * g +: 16] = issue_q_cmd[1][16 * g +: 16];
      end else begin
        issue_cmd[16 * g +: 16] = issue_q_cmd[0][16 * g +: 16];
      end
    end
  end

  // Pad the command path
  if (PAD == 0) begin : g_direct
    assign lane_cmd_valid = issue_point_valid;
    assign lane_cmd = issue_cmd;
  end else begin : g_pad
    logic        pad_valid [PAD];
    logic [63:0] pad_cmd [PAD];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        for (int i = 0; i < PAD; i++) begin
          pad_valid[i] <= 1'b0;
        end
      end else begin
        pad_valid[0] <= issue_point_valid;
        for (int i = 1; i < PAD; i++) begin
          pad_valid[i] <= pad_valid[i - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      pad_cmd[0] <= issue_cmd;
      for (int i = 1; i < PAD; i++) begin
        pad_cmd[i] <= pad_cmd[i - 1];
      end
    end

    assign lane_cmd_valid = pad_valid[PAD - 1];
    assign lane_cmd = pad_cmd[PAD - 1];
  end

  // Load write beats in their reserved cycles and fill beats in the others
  for (genvar p = 0; p < 2; p++) begin : g_write_hit
    assign write_hit[p] = wd_read_valid[p] && (wd_read_lane[p] == 2'(LANE));
  end

  assign fill_taken = fill_valid && !(|write_hit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_data_valid <= 1'b0;
    end else begin
      lane_data_valid <= (|write_hit) || fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit[1]) begin
      lane_data <= wd_read_data[1];
      lane_data_fill <= 1'b0;
      lane_data_slot <= wd_read_data_slot[1];
      lane_data_beat <= wd_read_beat[1];
    end else if (write_hit[0]) begin
      lane_data <= wd_read_data[0];
      lane_data_fill <= 1'b0;
      lane_data_slot <= wd_read_data_slot[0];
      lane_data_beat <= wd_read_beat[0];
    end else begin
      lane_data <= fill_data;
      lane_data_fill <= 1'b1;
      lane_data_slot <= fill_slot;
      lane_data_beat <= fill_beat;
    end
  end

  // Register credits and the lane reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_credit_memory <= 1'b0;
      lane_credit_snoop <= 1'b0;
      lane_credit_writeback <= 1'b0;
    end else begin
      lane_credit_memory <= credit_memory;
      lane_credit_snoop <= credit_snoop;
      lane_credit_writeback <= credit_writeback;
    end
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= reset_n;
  end

  // Check only after the first reset, since a random start state is no
  // state of the design
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) $onehot0({issue_valid, reserved_valid, chain_valid[1], fast_valid}));
  assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1) !(&write_hit));

endmodule
