// a channel's DFI, lane and delay line ports, inputs held at 0
// The partition harnesses pass an empty prefix.
`define CHANNEL_PORTS(prefix) \
  logic [13:0]  prefix``dfi_address = '0; \
  logic [3:0]   prefix``dfi_cs = '0; \
  logic         prefix``dfi_reset_n = 1'b0; \
  logic         prefix``dfi_dram_clk_disable = 1'b0; \
  logic         prefix``dfi_wrdata_en = 1'b0; \
  logic [127:0] prefix``dfi_wrdata = '0; \
  logic [15:0]  prefix``dfi_wrdata_mask = '0; \
  logic         prefix``dfi_rddata_en = 1'b0; \
  logic [127:0] prefix``dfi_rddata; \
  logic [15:0]  prefix``dfi_rddata_dbi; \
  logic         prefix``dfi_rddata_valid; \
  logic         prefix``dfi_init_start = 1'b0; \
  logic         prefix``dfi_init_complete; \
  logic         prefix``dfi_ctrlupd_req = 1'b0; \
  logic         prefix``dfi_ctrlupd_ack; \
  logic         prefix``dfi_phyupd_req; \
  logic [1:0]   prefix``dfi_phyupd_type; \
  logic         prefix``dfi_phyupd_ack = 1'b0; \
  logic         prefix``dfi_phymstr_req; \
  logic [1:0]   prefix``dfi_phymstr_cs_state; \
  logic [1:0]   prefix``dfi_phymstr_type; \
  logic         prefix``dfi_phymstr_ack = 1'b0; \
  logic         prefix``dfi_lp_ctrl_req = 1'b0; \
  logic         prefix``dfi_lp_data_req = 1'b0; \
  logic [3:0]   prefix``dfi_lp_wakeup = '0; \
  logic         prefix``dfi_lp_ack; \
  logic         prefix``dfi_error; \
  logic [63:0]  prefix``rx0_dq = '0; \
  logic [7:0]   prefix``rx0_dmi = '0; \
  logic         prefix``rx0_valid = 1'b0; \
  logic [63:0]  prefix``rx1_dq = '0; \
  logic [7:0]   prefix``rx1_dmi = '0; \
  logic         prefix``rx1_valid = 1'b0; \
  logic [63:0]  prefix``tx0_dq; \
  logic [7:0]   prefix``tx0_dmi; \
  logic [7:0]   prefix``tx0_oe; \
  logic [7:0]   prefix``tx0_wck; \
  logic [7:0]   prefix``tx0_rden; \
  logic [63:0]  prefix``tx1_dq; \
  logic [7:0]   prefix``tx1_dmi; \
  logic [7:0]   prefix``tx1_oe; \
  logic [7:0]   prefix``tx1_wck; \
  logic [7:0]   prefix``tx1_rden; \
  logic [13:0]  prefix``ca_ca; \
  logic [3:0]   prefix``ca_cs; \
  logic         prefix``ca_ck_en; \
  logic         prefix``ca_reset_n; \
  logic [89:0]  prefix``dly_rd0; \
  logic [89:0]  prefix``dly_wr0; \
  logic [49:0]  prefix``dly_dqs0; \
  logic [89:0]  prefix``dly_rd1; \
  logic [89:0]  prefix``dly_wr1; \
  logic [49:0]  prefix``dly_dqs1; \
  logic [99:0]  prefix``dly_ca; \
  logic [2:0]   prefix``dly_upd;
