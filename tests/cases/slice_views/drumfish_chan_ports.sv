// rx1_valid turned into an output and dly_ca cut to 90 bits, which the slice views check must reject
module drumfish_chan #(
  parameter int RD_FIFO_DEPTH = 8
) (
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         rclk0,
  input  logic         rclk1,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // dfi command
  input  logic [13:0]  dfi_address,
  input  logic [3:0]   dfi_cs,
  input  logic         dfi_reset_n,
  input  logic         dfi_dram_clk_disable,

  // dfi write data
  input  logic         dfi_wrdata_en,
  input  logic [127:0] dfi_wrdata,
  input  logic [15:0]  dfi_wrdata_mask,

  // dfi read data
  input  logic         dfi_rddata_en,
  output logic [127:0] dfi_rddata,
  output logic [15:0]  dfi_rddata_dbi,
  output logic         dfi_rddata_valid,

  // dfi status and handshakes
  input  logic         dfi_init_start,
  output logic         dfi_init_complete,
  input  logic         dfi_ctrlupd_req,
  output logic         dfi_ctrlupd_ack,
  output logic         dfi_phyupd_req,
  output logic [1:0]   dfi_phyupd_type,
  input  logic         dfi_phyupd_ack,
  output logic         dfi_phymstr_req,
  output logic [1:0]   dfi_phymstr_cs_state,
  output logic [1:0]   dfi_phymstr_type,
  input  logic         dfi_phymstr_ack,
  input  logic         dfi_lp_ctrl_req,
  input  logic         dfi_lp_data_req,
  input  logic [3:0]   dfi_lp_wakeup,
  output logic         dfi_lp_ack,
  output logic         dfi_error,

  // broadcast and collect bus
  input  logic         bc_sel,
  input  logic         bc_write,
  input  logic [11:0]  bc_addr,
  input  logic [31:0]  bc_wdata,
  output logic         cl_ack,
  output logic [31:0]  cl_rdata,
  output logic [7:0]   cl_status,

  // lane 0 read data, on rclk0
  input  logic [63:0]  rx0_dq,
  input  logic [7:0]   rx0_dmi,
  input  logic         rx0_valid,

  // lane 1 read data, on rclk1
  input  logic [63:0]  rx1_dq,
  input  logic [7:0]   rx1_dmi,
  output logic         rx1_valid,

  // lane 0 write data and strobe control
  output logic [63:0]  tx0_dq,
  output logic [7:0]   tx0_dmi,
  output logic [7:0]   tx0_oe,
  output logic [7:0]   tx0_wck,
  output logic [7:0]   tx0_rden,

  // lane 1 write data and strobe control
  output logic [63:0]  tx1_dq,
  output logic [7:0]   tx1_dmi,
  output logic [7:0]   tx1_oe,
  output logic [7:0]   tx1_wck,
  output logic [7:0]   tx1_rden,

  // ca slice
  output logic [13:0]  ca_ca,
  output logic [3:0]   ca_cs,
  output logic         ca_ck_en,
  output logic         ca_reset_n,

  // active delay codes, 10 bits a line
  output logic [89:0]  dly_rd0,
  output logic [89:0]  dly_wr0,
  output logic [49:0]  dly_dqs0,
  output logic [89:0]  dly_rd1,
  output logic [89:0]  dly_wr1,
  output logic [49:0]  dly_dqs1,
  output logic [89:0]  dly_ca,
  output logic [2:0]   dly_upd
);

endmodule
