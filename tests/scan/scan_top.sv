`timescale 1ns/1ps

// A channel's functional inputs are held at 0 and its lane clocks run from their own ports.
`define SCAN_CHANNEL(n) \
  logic         ch``n``_rclk0 = 1'b0; \
  logic         ch``n``_rclk1 = 1'b0; \
  logic [13:0]  ch``n``_dfi_address = '0; \
  logic [3:0]   ch``n``_dfi_cs = '0; \
  logic         ch``n``_dfi_reset_n = 1'b0; \
  logic         ch``n``_dfi_dram_clk_disable = 1'b0; \
  logic         ch``n``_dfi_wrdata_en = 1'b0; \
  logic [127:0] ch``n``_dfi_wrdata = '0; \
  logic [15:0]  ch``n``_dfi_wrdata_mask = '0; \
  logic         ch``n``_dfi_rddata_en = 1'b0; \
  logic         ch``n``_dfi_init_start = 1'b0; \
  logic         ch``n``_dfi_ctrlupd_req = 1'b0; \
  logic         ch``n``_dfi_phyupd_ack = 1'b0; \
  logic         ch``n``_dfi_phymstr_ack = 1'b0; \
  logic         ch``n``_dfi_lp_ctrl_req = 1'b0; \
  logic         ch``n``_dfi_lp_data_req = 1'b0; \
  logic [3:0]   ch``n``_dfi_lp_wakeup = '0; \
  logic [63:0]  ch``n``_rx0_dq = '0; \
  logic [7:0]   ch``n``_rx0_dmi = '0; \
  logic         ch``n``_rx0_valid = 1'b0; \
  logic [63:0]  ch``n``_rx1_dq = '0; \
  logic [7:0]   ch``n``_rx1_dmi = '0; \
  logic         ch``n``_rx1_valid = 1'b0; \
  logic [127:0] ch``n``_dfi_rddata; \
  logic [15:0]  ch``n``_dfi_rddata_dbi; \
  logic         ch``n``_dfi_rddata_valid; \
  logic         ch``n``_dfi_init_complete; \
  logic         ch``n``_dfi_ctrlupd_ack; \
  logic         ch``n``_dfi_phyupd_req; \
  logic [1:0]   ch``n``_dfi_phyupd_type; \
  logic         ch``n``_dfi_phymstr_req; \
  logic [1:0]   ch``n``_dfi_phymstr_cs_state; \
  logic [1:0]   ch``n``_dfi_phymstr_type; \
  logic         ch``n``_dfi_lp_ack; \
  logic         ch``n``_dfi_error; \
  logic [63:0]  ch``n``_tx0_dq; \
  logic [7:0]   ch``n``_tx0_dmi; \
  logic [7:0]   ch``n``_tx0_oe; \
  logic [7:0]   ch``n``_tx0_wck; \
  logic [7:0]   ch``n``_tx0_rden; \
  logic [63:0]  ch``n``_tx1_dq; \
  logic [7:0]   ch``n``_tx1_dmi; \
  logic [7:0]   ch``n``_tx1_oe; \
  logic [7:0]   ch``n``_tx1_wck; \
  logic [7:0]   ch``n``_tx1_rden; \
  logic [13:0]  ch``n``_ca_ca; \
  logic [3:0]   ch``n``_ca_cs; \
  logic         ch``n``_ca_ck_en; \
  logic         ch``n``_ca_reset_n; \
  logic [89:0]  ch``n``_dly_rd0; \
  logic [89:0]  ch``n``_dly_wr0; \
  logic [49:0]  ch``n``_dly_dqs0; \
  logic [89:0]  ch``n``_dly_rd1; \
  logic [89:0]  ch``n``_dly_wr1; \
  logic [49:0]  ch``n``_dly_dqs1; \
  logic [99:0]  ch``n``_dly_ca; \
  logic [2:0]   ch``n``_dly_upd; \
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

  logic         phy_clk = 1'b0;
  logic         phy_rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [17:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
