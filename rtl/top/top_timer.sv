module top_timer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drift_enable,
  input  logic        retrain_enable,
  input  logic [23:0] drift_interval,
  input  logic [31:0] retrain_interval,

  // the request waits while this is 1
  input  logic        hold,

  // request to the bus master
  output logic        request,
  output logic        retrain,
  input  logic        taken,
  input  logic        sent
);

  logic [23:0] drift_count;
  logic [31:0] retrain_count;
  logic        drift_last;
  logic        retrain_last;
  logic        drift_fire;
  logic        retrain_fire;
  logic        drift_waiting;
  logic        retrain_waiting;
  logic        retrain_waiting_next;
  logic        in_flight;

  // count down, a count of 1 or 0 ends the interval
  assign drift_last = (drift_count[23:1] == 23'd0);
  assign retrain_last = (retrain_count[31:1] == 31'd0);
  assign drift_fire = drift_enable & drift_last;
  assign retrain_fire = retrain_enable & retrain_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_count <= 24'h01_0000;
      retrain_count <= 32'h0100_0000;
    end else begin
      if (!drift_enable | drift_last) begin
        drift_count <= drift_interval;
      end else begin
        drift_count <= drift_count - 24'd1;
      end
      if (!retrain_enable | retrain_last) begin
        retrain_count <= retrain_interval;
      end else begin
        retrain_count <= retrain_count - 32'd1;
      end
    end
  end

  // a waiting retrain replaces a drift request
  assign retrain_waiting_next = retrain_enable & ((retrain_waiting & !(taken & retrain)) | retrain_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_waiting <= 1'b0;
      retrain_waiting <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      retrain_waiting <= retrain_waiting_next;
      drift_waiting <= drift_enable & !retrain_waiting_next & ((drift_waiting & !taken) | drift_fire);
      if (taken) begin
        in_flight <= 1'b1;
      end else if (sent) begin
        in_flight <= 1'b0;
      end
    end
  end

  assign request = (drift_waiting | retrain_waiting) & !hold & !in_flight;
  assign retrain = retrain_waiting;

endmodule
