`timescale 1ns/1ps

module xcheck_chan;

  localparam real PHY_HALF = 0.469;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  `include "chan_signals.svh"

  drumfish_chan dut (.*);

  // clocks
  always #(PHY_HALF) phy_clk = !phy_clk;

  `include "xcheck_sampling.svh"

  // sampled outputs
  // The data buses (dfi_rddata, dfi_rddata_dbi, cl_rdata, txL_dq, txL_dmi) are left out,
  // because they can carry unwritten FIFO entries and memory words.
  task automatic sample_all();
    sample("scan_out", scan_out);
    sample("dfi_rddata_valid", dfi_rddata_valid);
    sample("dfi_init_complete", dfi_init_complete);
    sample("dfi_ctrlupd_ack", dfi_ctrlupd_ack);
    sample("dfi_phyupd_req", dfi_phyupd_req);
    sample("dfi_phyupd_type", dfi_phyupd_type);
    sample("dfi_phymstr_req", dfi_phymstr_req);
    sample("dfi_phymstr_cs_state", dfi_phymstr_cs_state);
    sample("dfi_phymstr_type", dfi_phymstr_type);
    sample("dfi_lp_ack", dfi_lp_ack);
    sample("dfi_error", dfi_error);
    sample("cl_ack", cl_ack);
    sample("cl_status", cl_status);
    sample("tx0_oe", tx0_oe);
    sample("tx0_wck", tx0_wck);
    sample("tx0_rden", tx0_rden);
    sample("tx1_oe", tx1_oe);
    sample("tx1_wck", tx1_wck);
    sample("tx1_rden", tx1_rden);
    sample("ca_ca", ca_ca);
    sample("ca_cs", ca_cs);
    sample("ca_ck_en", ca_ck_en);
    sample("ca_reset_n", ca_reset_n);
    sample("dly_rd0", dly_rd0);
    sample("dly_wr0", dly_wr0);
    sample("dly_dqs0", dly_dqs0);
    sample("dly_rd1", dly_rd1);
    sample("dly_wr1", dly_wr1);
    sample("dly_dqs1", dly_dqs1);
    sample("dly_ca", dly_ca);
    sample("dly_upd", dly_upd);
  endtask

  // reset sequence
  // Every register starts unknown. Outputs are judged from the fourth cycle of the reset
  // until 64 cycles after its release.
  initial begin
    string view;
    int samples;

    if (!$value$plusargs("view=%s", view)) begin
      view = "rtl";
    end
    @(negedge phy_clk);
    sample_all();

    repeat (4) @(posedge phy_clk);
    #0.1 phy_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge phy_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge phy_clk);
    #0.1 phy_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge phy_clk);
    checking = 1'b0;

    samples = CHECK_CYCLES + RESET_CYCLES - SETTLE_CYCLES;

    // A run that does not start from unknown registers proves nothing.
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL drumfish_chan (%s): no control output unknown before reset", view);
      $error("run not in four states");
    end else if (unknown_samples.size() == 0) begin
      $display("XCHECK PASS drumfish_chan (%s): %0d control outputs known in %0d cycles after reset", view,
               outputs, samples);
    end else begin
      foreach (unknown_samples[name]) begin
        $display("XCHECK %s unknown in %0d of %0d cycles", name, unknown_samples[name], samples);
      end
      $display("XCHECK FAIL drumfish_chan (%s): %0d control outputs unknown after reset", view,
               unknown_samples.size());
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
