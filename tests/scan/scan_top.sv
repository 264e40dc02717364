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
    ch``n``_rclk0 = 1'b1; \
    forever #(SHIFT_HALF) ch``n``_rclk0 = !ch``n``_rclk0; \
  end \
  initial begin \
    #(SHIFT_HALF - LANE_LEAD); \
    ch``n``_rclk1 = 1'b1; \
    forever #(SHIFT_HALF) ch``n``_rclk1 = !ch``n``_rclk1; \
  end

module scan_top;

  localparam real SHIFT_HALF = 5.0;
  localparam real LANE_LEAD = 2.0;
  localparam real APB_LAG = 1.0;
  localparam int CHAINS = 34;
  localparam int PATTERN_BITS = 200;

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

  // chain description
  int cycles [CHAINS];
  int inversions [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int longest;
    int failed;
    bit described;

    described = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_cycles=%%d", chain), cycles[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain]) ||
          cycles[chain] < 1) begin
        $display("SCAN FAIL chain %0d: no shift length or inversion count given", chain);
        described = 1'b0;
      end
    end
    if (!described) begin
      $error("chain description incomplete");
      $finish;
    end

    // patterns
    // A pattern opens with eight ones, eight zeros and sixteen alternating bits, and the rest
    // is random, so that a stuck, shortened or inverted chain cannot match it.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < 16) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (bit_index < 32) begin
          pattern[chain][bit_index] = bit_index[0];
        end else begin
          pattern[chain][bit_index] = $urandom_range(1);
        end
      end
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      longest = (cycles[chain] > longest) ? cycles[chain] : longest;
    end

    // shift
    // Every chain is driven and read at the falling edge of phy_clk, which lies at least 3 ns
    // from each rising edge of every clock. Bit c goes in before rising edge c and is read
    // after rising edge c + cycles - 1.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge phy_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;

        bit_index = shift - cycles[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = (shift < PATTERN_BITS) ? pattern[chain][shift] : 1'($urandom_range(1));
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d bits through %0d flops, %s", chain, PATTERN_BITS, cycles[chain],
                 inversions[chain][0] ? "inverting" : "not inverting");
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first bit %0d read %b, expected %b", chain,
                 wrong[chain], PATTERN_BITS, first_wrong[chain], first_seen[chain],
                 pattern[chain][first_wrong[chain]] ^ inversions[chain][0]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS every chain of drumfish_top");
    end else begin
      $display("SCAN FAIL %0d of %0d chains of drumfish_top", failed, CHAINS);
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
