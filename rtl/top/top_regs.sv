module top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // access from the bus master
  input  logic             write,
  input  logic [11:0]      word,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,

  // settings
  output logic [7:0]       seq_mask,
  output logic [7:0]       bcast_mask,
  output logic [15:0]      timer_ctrl,
  output logic [7:0][23:0] drift_interval,
  output logic [7:0][31:0] retrain_interval,

  // sequencer
  output logic             seq_start,
  output logic [2:0]       seq_code,
  input  logic [23:0]      seq_status,

  // channel status at the hub
  input  logic [63:0]      chan_status,

  // bus requests that timed out
  input  logic             timeout,
  input  logic [7:0]       timeout_channels
);

  localparam logic [31:0] TOP_ID = 32'h4446_5400;

  logic       top_word;
  logic [4:0] index;
  logic       seq_mask_clk;
  logic       bcast_mask_clk;
  logic       timer_ctrl_clk;
  logic [8:0] bus_timeout;
  logic [8:0] bus_timeout_clear;

  assign top_word = (word[11:5] == 7'd0);
  assign index = word[4:0];

  // write-only command
  assign seq_start = write & top_word & (index == 5'h03);
  assign seq_code = wdata[2:0];

  // masks and timer enables
  clock_gate u_seq_mask_gate (
    .clk     (clk),
    .en      ((write & top_word & (index == 5'h01)) | !rst_n),
    .test_en (scan_en),
    .gclk    (seq_mask_clk)
  );

  always_ff @(posedge seq_mask_clk) begin
    if (!rst_n) begin
      seq_mask <= 8'hFF;
    end else begin
      seq_mask <= wdata[7:0];
    end
  end

  clock_gate u_bcast_mask_gate (
    .clk     (clk),
    .en      ((write & top_word & (index == 5'h02)) | !rst_n),
    .test_en (scan_en),
    .gclk    (bcast_mask_clk)
  );

  always_ff @(posedge bcast_mask_clk) begin
    if (!rst_n) begin
      bcast_mask <= 8'hFF;
    end else begin
      bcast_mask <= wdata[7:0];
    end
  end

  clock_gate u_timer_ctrl_gate (
    .clk     (clk),
    .en      ((write & top_word & (index == 5'h05)) | !rst_n),
    .test_en (scan_en),
    .gclk    (timer_ctrl_clk)
  );

  always_ff @(posedge timer_ctrl_clk) begin
    if (!rst_n) begin
      timer_ctrl <= '0;
    end else begin
      timer_ctrl <= wdata[15:0];
    end
  end

  // bus time-out record, a new time-out wins over a clear in the same cycle
  assign bus_timeout_clear = (write & top_word & (index == 5'h0A)) ? wdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_timeout <= '0;
    end else begin
      bus_timeout <= (bus_timeout & ~bus_timeout_clear) | {timeout, timeout_channels};
    end
  end

  // timer intervals, one bank a channel
  for (genvar n = 0; n < 8; n++) begin : g_interval
    logic        drift_clk;
    logic        retrain_clk;
    logic [23:0] drift_value;
    logic [31:0] retrain_value;

    clock_gate u_drift_gate (
      .clk     (clk),
      .en      ((write & top_word & (index == 5'h10 + 5'(n))) | !rst_n),
      .test_en (scan_en),
      .gclk    (drift_clk)
    );

    always_ff @(posedge drift_clk) begin
      if (!rst_n) begin
        drift_value <= 24'h01_0000;
      end else begin
        drift_value <= wdata[23:0];
      end
    end

    clock_gate u_retrain_gate (
      .clk     (clk),
      .en      ((write & top_word & (index == 5'h18 + 5'(n))) | !rst_n),
      .test_en (scan_en),
      .gclk    (retrain_clk)
    );

    always_ff @(posedge retrain_clk) begin
      if (!rst_n) begin
        retrain_value <= 32'h0100_0000;
      end else begin
        retrain_value <= wdata;
      end
    end

    assign drift_interval[n] = drift_value;
    assign retrain_interval[n] = retrain_value;
  end

  // read
  always_comb begin
    rdata = '0;
    if (top_word) begin
      case (index)
        5'h00:   rdata = TOP_ID;
        5'h01:   rdata = {24'd0, seq_mask};
        5'h02:   rdata = {24'd0, bcast_mask};
        5'h04:   rdata = {8'd0, seq_status};
        5'h05:   rdata = {16'd0, timer_ctrl};
        5'h08:   rdata = chan_status[31:0];
        5'h09:   rdata = chan_status[63:32];
        5'h0A:   rdata = {23'd0, bus_timeout};
        5'h10,
        5'h11,
        5'h12,
        5'h13,
        5'h14,
        5'h15,
        5'h16,
        5'h17:   rdata = {8'd0, drift_interval[index[2:0]]};
        5'h18,
        5'h19,
        5'h1A,
        5'h1B,
        5'h1C,
        5'h1D,
        5'h1E,
        5'h1F:   rdata = retrain_interval[index[2:0]];
        default: rdata = '0;
      endcase
    end
  end

endmodule
