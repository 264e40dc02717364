`timescale 1ns/1ps

module scan_chan;

  localparam real SHIFT_HALF = 5.0;
  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 200;
  localparam string DESIGN = "drumfish_chan";

  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;

  `include "chan_signals.svh"

  drumfish_chan dut (.*);

  // every clock at 100 MHz from its own port
  // The read clocks lead phy_clk by 2 ns, so that a chain which passes from a read clock
  // flop to a phy_clk flop without its lock-up latch loses a bit.
  always #(SHIFT_HALF) phy_clk = !phy_clk;

  initial begin
    #(SHIFT_HALF - 2.0);
    forever begin
      rclk0 = !rclk0;
      rclk1 = !rclk1;
      #(SHIFT_HALF);
    end
  end

  `include "scan_shift.svh"

endmodule
