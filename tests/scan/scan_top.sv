`timescale 1ns/1ps

// A channel's functional inputs are held at 0 and its lane clocks run from their own ports.
`define SCAN_CHANNEL(n) \
  logic         ch``n``_rclk0 = 1'b0; \
  logic         ch``n``_rclk1 = 1'b0; \
  `CHANNEL_PORTS(ch``n``_) \
  initial begin \
    #(SHIFT_HALF - LANE_LEAD); \
    forever begin \
      ch``n``_rclk0 = !ch``n``_rclk0; \
      ch``n``_rclk1 = !ch``n``_rclk1; \
      #(SHIFT_HALF); \
    end \
  end

module scan_top;

  localparam real SHIFT_HALF = 5.0;
  localparam real LANE_LEAD = 2.0;
  localparam real APB_LAG = 1.0;
  localparam int CHAINS = 34;
  localparam int PATTERN_BITS = 200;
  localparam string DESIGN = "drumfish_top";

  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;

  `include "top_signals.svh"

  // The lane clocks lead phy_clk by 2 ns, as at the partition, so that a chain which passes
  // from a lane clock flop to a phy_clk flop without its lock-up latch loses a bit.
  `SCAN_CHANNEL(0)
  `SCAN_CHANNEL(1)
  `SCAN_CHANNEL(2)
  `SCAN_CHANNEL(3)
  `SCAN_CHANNEL(4)
  `SCAN_CHANNEL(5)
  `SCAN_CHANNEL(6)
  `SCAN_CHANNEL(7)

  drumfish_top dut (.*);

  // phy_clk and pclk
  always #(SHIFT_HALF) phy_clk = !phy_clk;

  initial begin
    #(APB_LAG);
    forever #(SHIFT_HALF) pclk = !pclk;
  end

  `include "scan_shift.svh"

endmodule
