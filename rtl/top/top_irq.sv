module top_irq (
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic       phy_reset_view_n,

  // register access from the apb slave
  input  logic       status_write,
  input  logic       enable_write,
  input  logic [3:0] wdata,
  output logic [3:0] status,
  output logic [3:0] enable,

  // events
  input  logic       error_end,
  input  logic       event_toggle,
  input  logic [2:0] event_data,
  output logic       event_ack,

  output logic       irq
);

  logic       event_sync;
  logic       event_arrive;
  logic [3:0] set_bits;
  logic [3:0] clear_bits;

  sync_2ff u_event_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (event_toggle),
    .q     (event_sync)
  );

  // the acknowledge is the record of the last event message taken, and restarts
  // at 0 with the event toggle while the phy_clk reset is seen
  assign event_arrive = link_up & (event_sync != event_ack);

  always_ff @(posedge pclk) begin
    if (!phy_reset_view_n) begin
      event_ack <= 1'b0;
    end else if (!link_up | event_arrive) begin
      event_ack <= event_sync;
    end
  end

  // a new event wins over a clear in the same cycle
  assign set_bits = {error_end, event_arrive ? event_data : 3'd0};
  assign clear_bits = status_write ? wdata : 4'd0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status <= '0;
      enable <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~clear_bits) | set_bits;
      if (enable_write) begin
        enable <= wdata;
      end
      irq <= |(status & enable);
    end
  end

endmodule
