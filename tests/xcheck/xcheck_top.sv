`timescale 1ns/1ps

`define CHANNEL_SIGNALS(n) \
  logic         ch``n``_rclk0; \
  logic         ch``n``_rclk1; \
  `CHANNEL_PORTS(ch``n``_) \
  assign ch``n``_rclk0 = rclk0; \
  assign ch``n``_rclk1 = rclk1;

`define CHANNEL_SAMPLES(n) \
  sample($sformatf("ch%0d_dfi_rddata_valid", n), ch``n``_dfi_rddata_valid); \
  sample($sformatf("ch%0d_dfi_init_complete", n), ch``n``_dfi_init_complete); \
  sample($sformatf("ch%0d_dfi_ctrlupd_ack", n), ch``n``_dfi_ctrlupd_ack); \
  sample($sformatf("ch%0d_dfi_phyupd_req", n), ch``n``_dfi_phyupd_req); \
  sample($sformatf("ch%0d_dfi_phyupd_type", n), ch``n``_dfi_phyupd_type); \
  sample($sformatf("ch%0d_dfi_phymstr_req", n), ch``n``_dfi_phymstr_req); \
  sample($sformatf("ch%0d_dfi_phymstr_cs_state", n), ch``n``_dfi_phymstr_cs_state); \
  sample($sformatf("ch%0d_dfi_phymstr_type", n), ch``n``_dfi_phymstr_type); \
  sample($sformatf("ch%0d_dfi_lp_ack", n), ch``n``_dfi_lp_ack); \
  sample($sformatf("ch%0d_dfi_error", n), ch``n``_dfi_error); \
  sample($sformatf("ch%0d_tx0_oe", n), ch``n``_tx0_oe); \
  sample($sformatf("ch%0d_tx0_wck", n), ch``n``_tx0_wck); \
  sample($sformatf("ch%0d_tx0_rden", n), ch``n``_tx0_rden); \
  sample($sformatf("ch%0d_tx1_oe", n), ch``n``_tx1_oe); \
  sample($sformatf("ch%0d_tx1_wck", n), ch``n``_tx1_wck); \
  sample($sformatf("ch%0d_tx1_rden", n), ch``n``_tx1_rden); \
  sample($sformatf("ch%0d_ca_ca", n), ch``n``_ca_ca); \
  sample($sformatf("ch%0d_ca_cs", n), ch``n``_ca_cs); \
  sample($sformatf("ch%0d_ca_ck_en", n), ch``n``_ca_ck_en); \
  sample($sformatf("ch%0d_ca_reset_n", n), ch``n``_ca_reset_n); \
  sample($sformatf("ch%0d_dly_rd0", n), ch``n``_dly_rd0); \
  sample($sformatf("ch%0d_dly_wr0", n), ch``n``_dly_wr0); \
  sample($sformatf("ch%0d_dly_dqs0", n), ch``n``_dly_dqs0); \
  sample($sformatf("ch%0d_dly_rd1", n), ch``n``_dly_rd1); \
  sample($sformatf("ch%0d_dly_wr1", n), ch``n``_dly_wr1); \
  sample($sformatf("ch%0d_dly_dqs1", n), ch``n``_dly_dqs1); \
  sample($sformatf("ch%0d_dly_ca", n), ch``n``_dly_ca); \
  sample($sformatf("ch%0d_dly_upd", n), ch``n``_dly_upd);

module xcheck_top;

  localparam real PHY_HALF = 0.469;
  localparam real APB_HALF = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int CHECK_CYCLES = 8;

  logic         rclk0 = 1'b0;
  logic         rclk1 = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  `include "top_signals.svh"

  `CHANNEL_SIGNALS(0)
  `CHANNEL_SIGNALS(1)
  `CHANNEL_SIGNALS(2)
  `CHANNEL_SIGNALS(3)
  `CHANNEL_SIGNALS(4)
  `CHANNEL_SIGNALS(5)
  `CHANNEL_SIGNALS(6)
  `CHANNEL_SIGNALS(7)

  drumfish_top dut (.*);

  // clocks
  always #(PHY_HALF) phy_clk = !phy_clk;
  always #(APB_HALF) pclk = !pclk;

  `include "xcheck_sampling.svh"

  // sampled outputs
  // The data buses (apb_prdata, chN_dfi_rddata, chN_dfi_rddata_dbi, chN_txL_dq, chN_txL_dmi)
  // are left out, as at the partition.
  task automatic sample_all();
    sample("apb_pready", apb_pready);
    sample("apb_pslverr", apb_pslverr);
    sample("irq", irq);
    sample("scan_out", scan_out);
    `CHANNEL_SAMPLES(0)
    `CHANNEL_SAMPLES(1)
    `CHANNEL_SAMPLES(2)
    `CHANNEL_SAMPLES(3)
    `CHANNEL_SAMPLES(4)
    `CHANNEL_SAMPLES(5)
    `CHANNEL_SAMPLES(6)
    `CHANNEL_SAMPLES(7)
  endtask

  // reset sequence
  // Both resets are asserted together between clock edges, held for four pclk cycles and
  // released together. Outputs are judged from the third pclk edge of the reset until
  // eight pclk cycles after its release.
  initial begin
    string view;
    int samples;

    if (!$value$plusargs("view=%s", view)) begin
      view = "rtl";
    end
    @(negedge phy_clk);
    sample_all();

    repeat (2) @(posedge pclk);
    #1.1;
    phy_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    samples = 0;
    fork
      begin
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);
        #1.1;
        phy_rst_n = 1'b1;
        presetn = 1'b1;
        repeat (CHECK_CYCLES) @(posedge pclk);
        checking = 1'b0;
      end
      begin
        while (checking) begin
          @(negedge phy_clk);
          samples++;
        end
      end
    join

    // A run that does not start from unknown registers proves nothing.
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL drumfish_top (%s): no control output unknown before reset", view);
      $error("run not in four states");
    end else if (unknown_samples.size() == 0) begin
      $display("XCHECK PASS drumfish_top (%s): %0d control outputs known in %0d phy_clk cycles after reset",
               view, outputs, samples);
    end else begin
      foreach (unknown_samples[name]) begin
        $display("XCHECK %s unknown in %0d of %0d phy_clk cycles", name, unknown_samples[name], samples);
      end
      $display("XCHECK FAIL drumfish_top (%s): %0d control outputs unknown after reset", view,
               unknown_samples.size());
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
