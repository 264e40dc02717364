module drumfish_chan #(
  parameter int RD_FIFO_DEPTH = 12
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
  input  logic         rx1_valid,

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
  output logic [99:0]  dly_ca,
  output logic [2:0]   dly_upd
);

  // resets
  logic       rst_n;
  logic [1:0] cap_rst;
  logic [1:0] cap_active;
  logic [1:0] rclk_rst_n;

  reset_sync u_phy_rst (
    .clk       (phy_clk),
    .rst_in_n  (phy_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // the applied capture reset is a phy_clk register and enters the lane's reset
  // synchronizer at its asynchronous input, beside phy_rst_n
  reset_sync u_rclk0_rst (
    .clk       (rclk0),
    .rst_in_n  (phy_rst_n & !cap_active[0]),
    .scan_mode (scan_mode),
    .rst_out_n (rclk_rst_n[0])
  );

  reset_sync u_rclk1_rst (
    .clk       (rclk1),
    .rst_in_n  (phy_rst_n & !cap_active[1]),
    .scan_mode (scan_mode),
    .rst_out_n (rclk_rst_n[1])
  );

  assign scan_out = '0;

  // register map
  logic        rd_dbi_en;
  logic        wr_dbi_en;
  logic        wr_dm_en;
  logic        wck_on;
  logic [3:0]  rd_offset [2];
  logic [1:0]  rd_align [2];
  logic        train_start;
  logic [2:0]  train_step;
  logic [18:0] cfg_train;
  logic [9:0]  cfg_rd_base;
  logic [11:0] cfg_wr_base;
  logic [23:0] cfg_rdc_pattern;
  logic [14:0] cfg_prbs_seed;
  logic [5:0]  cfg_train_wl;
  logic [15:0] cfg_osc_time;
  logic [15:0] cfg_drift;
  logic [15:0] drift_ref0;
  logic [15:0] drift_ref1;
  logic        bus_shadow_wr;
  logic [7:0]  bus_shadow_index;
  logic [11:0] bus_shadow_data;
  logic        line_rd;
  logic [7:0]  line_index;
  logic        line_active;
  logic [11:0] line_data;
  logic        update_wr;
  logic [2:0]  update_groups;
  logic        mem_req;
  logic        mem_write;
  logic        mem_error;
  logic        mem_lane;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  // training
  logic        busy;
  logic [3:0]  step_running;
  logic        offset_wr;
  logic [3:0]  offset0;
  logic [3:0]  offset1;
  logic        trained_set;
  logic        trained_clear;
  logic [1:0]  drift_ref_wr;
  logic [15:0] drift_count0;
  logic [15:0] drift_count1;
  logic        unreach_wr;
  logic [31:0] unreach_value;
  logic        err_timeout;
  logic        err_unreachable;
  logic        err_drift_limit;
  logic        drift_alarm;
  logic        sweep_rd_en;
  logic [9:0]  sweep_rd_code;
  logic        sweep_wr_en;
  logic [11:0] sweep_wr_pos;
  logic        sweep_upd;
  logic        train_shadow_wr;
  logic [7:0]  train_shadow_index;
  logic [11:0] train_shadow_data;
  logic [7:0]  shadow_rd_index;
  logic [11:0] shadow_rd_data;
  logic        load_active;
  logic        window_need;
  logic        cmd_valid;
  logic [13:0] cmd_ca;
  logic [3:0]  cmd_cs;
  logic        rden_run;
  logic        wck_run;
  logic        train_wr_valid;
  logic [71:0] train_wr_data [2];

  // dfi control
  logic [1:0]  trained;
  logic [1:0]  restart_done;
  logic        window_granted;
  logic        window_ready;
  logic        window_owned;
  logic [1:0]  rd_window;
  logic [2:0]  update_load;
  logic        wck_next;
  logic        rden_next;
  logic [1:0]  align_valid;
  logic [1:0]  rd_drop;
  logic        lane_mismatch;

  // lanes
  logic [63:0] rx_dq [2];
  logic [7:0]  rx_dmi [2];
  logic        rx_valid [2];
  logic        rclk [2];
  logic        fifo_valid [2];
  logic [71:0] fifo_data [2];
  logic [71:0] rd_out [2];
  logic [63:0] wr_dq [2];
  logic [7:0]  wr_mask [2];
  logic [17:0] wr_cycle [2];
  logic [63:0] tx_dq [2];
  logic [7:0]  tx_dmi [2];
  logic [7:0]  tx_oe [2];
  logic [7:0]  tx_wck [2];
  logic [7:0]  tx_rden [2];

  assign rclk[0]     = rclk0;
  assign rclk[1]     = rclk1;
  assign rx_dq[0]    = rx0_dq;
  assign rx_dq[1]    = rx1_dq;
  assign rx_dmi[0]   = rx0_dmi;
  assign rx_dmi[1]   = rx1_dmi;
  assign rx_valid[0] = rx0_valid;
  assign rx_valid[1] = rx1_valid;

  assign tx0_dq   = tx_dq[0];
  assign tx0_dmi  = tx_dmi[0];
  assign tx0_oe   = tx_oe[0];
  assign tx0_wck  = tx_wck[0];
  assign tx0_rden = tx_rden[0];
  assign tx1_dq   = tx_dq[1];
  assign tx1_dmi  = tx_dmi[1];
  assign tx1_oe   = tx_oe[1];
  assign tx1_wck  = tx_wck[1];
  assign tx1_rden = tx_rden[1];

  // dfi beat b carries lane 0 then lane 1
  for (genvar b = 0; b < 8; b++) begin : g_beat
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign wr_dq[l][8*b +: 8]           = dfi_wrdata[16*b+8*l +: 8];
      assign wr_mask[l][b]                = dfi_wrdata_mask[2*b+l];
      assign dfi_rddata[16*b+8*l +: 8]    = rd_out[l][8*b +: 8];
      assign dfi_rddata_dbi[2*b+l]        = rd_out[l][64+b];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    chan_rd_fifo #(
      .DEPTH (RD_FIFO_DEPTH)
    ) u_rd_fifo (
      .rclk         (rclk[l]),
      .rclk_rst_n   (rclk_rst_n[l]),
      .scan_en      (scan_en),
      .rx_dq        (rx_dq[l]),
      .rx_dmi       (rx_dmi[l]),
      .rx_valid     (rx_valid[l]),
      .clk          (phy_clk),
      .rst_n        (rst_n),
      .lane_rst_n   (rst_n & !cap_active[l]),
      .offset       (rd_offset[l]),
      .restart_done (restart_done[l]),
      .rd_valid     (fifo_valid[l]),
      .rd_data      (fifo_data[l])
    );

    chan_rd_path u_rd_path (
      .clk         (phy_clk),
      .rst_n       (rst_n),
      .rd_valid    (fifo_valid[l]),
      .rd_data     (fifo_data[l]),
      .window      (rd_window[l]),
      .dbi_en      (rd_dbi_en),
      .align       (rd_align[l]),
      .align_valid (align_valid[l]),
      .out_data    (rd_out[l])
    );

    chan_wr_path u_wr_path (
      .clk         (phy_clk),
      .rst_n       (rst_n),
      .dfi_valid   (dfi_wrdata_en & !window_owned),
      .dfi_dq      (wr_dq[l]),
      .dfi_mask    (wr_mask[l]),
      .train_valid (train_wr_valid),
      .train_data  (train_wr_data[l]),
      .dbi_en      (wr_dbi_en),
      .dm_en       (wr_dm_en),
      .pin_cycle   (wr_cycle[l]),
      .wck_next    (wck_next),
      .rden_next   (rden_next),
      .tx_dq       (tx_dq[l]),
      .tx_dmi      (tx_dmi[l]),
      .tx_oe       (tx_oe[l]),
      .tx_wck      (tx_wck[l]),
      .tx_rden     (tx_rden[l])
    );
  end

  // ca
  chan_ca_path u_ca_path (
    .clk                  (phy_clk),
    .rst_n                (rst_n),
    .dfi_address          (dfi_address),
    .dfi_cs               (dfi_cs),
    .dfi_reset_n          (dfi_reset_n),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .window               (window_granted),
    .cmd_valid            (cmd_valid),
    .cmd_ca               (cmd_ca),
    .cmd_cs               (cmd_cs),
    .ca_ca                (ca_ca),
    .ca_cs                (ca_cs),
    .ca_ck_en             (ca_ck_en),
    .ca_reset_n           (ca_reset_n)
  );

  // delay codes
  chan_dly_regs u_dly_regs (
    .clk            (phy_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bus_wr         (bus_shadow_wr),
    .bus_index      (bus_shadow_index),
    .bus_data       (bus_shadow_data),
    .train_wr       (train_shadow_wr),
    .train_index    (train_shadow_index),
    .train_data     (train_shadow_data),
    .bus_rd         (line_rd),
    .bus_rd_index   (line_index),
    .bus_rd_active  (line_active),
    .bus_rd_data    (line_data),
    .train_rd_index (shadow_rd_index),
    .train_rd_data  (shadow_rd_data),
    .load           (update_load | {load_active, 1'b0, load_active}),
    .sweep_rd_en    (sweep_rd_en),
    .sweep_rd_code  (sweep_rd_code),
    .sweep_wr_en    (sweep_wr_en),
    .sweep_wr_pos   (sweep_wr_pos),
    .sweep_upd      (sweep_upd),
    .dly_rd0        (dly_rd0),
    .dly_wr0        (dly_wr0),
    .dly_dqs0       (dly_dqs0),
    .dly_rd1        (dly_rd1),
    .dly_wr1        (dly_wr1),
    .dly_dqs1       (dly_dqs1),
    .dly_ca         (dly_ca),
    .dly_upd        (dly_upd),
    .wr_cycle0      (wr_cycle[0]),
    .wr_cycle1      (wr_cycle[1])
  );

  // dfi control
  chan_dfi_ctrl u_dfi_ctrl (
    .clk               (phy_clk),
    .rst_n             (rst_n),
    .cap_rst           (cap_rst),
    .cap_active        (cap_active),
    .restarted         (restart_done),
    .trained_set       (trained_set),
    .trained_clear     (trained_clear),
    .trained           (trained),
    .busy              (busy),
    .window_need       (window_need),
    .load_active       (load_active),
    .wck_on            (wck_on),
    .wck_run           (wck_run),
    .rden_run          (rden_run),
    .read_timeout      (err_timeout),
    .dfi_phymstr_req   (dfi_phymstr_req),
    .dfi_phymstr_ack   (dfi_phymstr_ack),
    .window_granted    (window_granted),
    .window_ready      (window_ready),
    .window_owned      (window_owned),
    .rd_window         (rd_window),
    .update_wr         (update_wr),
    .update_groups     (update_groups),
    .dfi_phyupd_req    (dfi_phyupd_req),
    .dfi_phyupd_ack    (dfi_phyupd_ack),
    .update_load       (update_load),
    .dfi_ctrlupd_req   (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack   (dfi_ctrlupd_ack),
    .dfi_lp_ctrl_req   (dfi_lp_ctrl_req),
    .dfi_lp_data_req   (dfi_lp_data_req),
    .dfi_lp_ack        (dfi_lp_ack),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_command       (dfi_cs != 4'd0),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .wck_next          (wck_next),
    .rden_next         (rden_next),
    .align_valid       (align_valid),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .rd_drop           (rd_drop),
    .lane_mismatch     (lane_mismatch)
  );

  assign dfi_phyupd_type      = 2'b00;
  assign dfi_phymstr_cs_state = 2'b00;
  assign dfi_phymstr_type     = 2'b00;

  // bus endpoint and registers
  chan_regs #(
    .RD_FIFO_DEPTH (RD_FIFO_DEPTH)
  ) u_regs (
    .clk             (phy_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bc_sel          (bc_sel),
    .bc_write        (bc_write),
    .bc_addr         (bc_addr),
    .bc_wdata        (bc_wdata),
    .cl_ack          (cl_ack),
    .cl_rdata        (cl_rdata),
    .cl_status       (cl_status),
    .dfi_error       (dfi_error),
    .rd_dbi_en       (rd_dbi_en),
    .wr_dbi_en       (wr_dbi_en),
    .wr_dm_en        (wr_dm_en),
    .cap_rst         (cap_rst),
    .wck_on          (wck_on),
    .rd_offset0      (rd_offset[0]),
    .rd_offset1      (rd_offset[1]),
    .rd_align0       (rd_align[0]),
    .rd_align1       (rd_align[1]),
    .train_start     (train_start),
    .train_step      (train_step),
    .busy            (busy),
    .step_running    (step_running),
    .drift_alarm     (drift_alarm),
    .cfg_train       (cfg_train),
    .cfg_rd_base     (cfg_rd_base),
    .cfg_wr_base     (cfg_wr_base),
    .cfg_rdc_pattern (cfg_rdc_pattern),
    .cfg_prbs_seed   (cfg_prbs_seed),
    .cfg_train_wl    (cfg_train_wl),
    .cfg_osc_time    (cfg_osc_time),
    .cfg_drift       (cfg_drift),
    .drift_ref0      (drift_ref0),
    .drift_ref1      (drift_ref1),
    .offset_wr       (offset_wr),
    .offset0         (offset0),
    .offset1         (offset1),
    .drift_ref_wr    (drift_ref_wr),
    .drift_count0    (drift_count0),
    .drift_count1    (drift_count1),
    .unreach_wr      (unreach_wr),
    .unreach_value   (unreach_value),
    .err_timeout     (err_timeout),
    .err_unreachable (err_unreachable),
    .err_drift_limit (err_drift_limit),
    .trained         (trained),
    .restart_done    (restart_done),
    .cap_active      (cap_active),
    .init_complete   (dfi_init_complete),
    .window          (dfi_phymstr_req | dfi_phyupd_req),
    .rd_drop         (rd_drop),
    .lane_mismatch   (lane_mismatch),
    .shadow_wr       (bus_shadow_wr),
    .shadow_index    (bus_shadow_index),
    .shadow_data     (bus_shadow_data),
    .line_rd         (line_rd),
    .line_index      (line_index),
    .line_active     (line_active),
    .line_data       (line_data),
    .update_wr       (update_wr),
    .update_groups   (update_groups),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_error       (mem_error),
    .mem_lane        (mem_lane),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata)
  );

  // training
  logic        pat0_ce;
  logic        pat0_we;
  logic [7:0]  pat0_addr;
  logic [63:0] pat0_wdata;
  logic [63:0] pat0_rdata;
  logic        err0_ce;
  logic        err0_we;
  logic [7:0]  err0_addr;
  logic [63:0] err0_wdata;
  logic [63:0] err0_rdata;
  logic        pat1_ce;
  logic        pat1_we;
  logic [7:0]  pat1_addr;
  logic [63:0] pat1_wdata;
  logic [63:0] pat1_rdata;
  logic        err1_ce;
  logic        err1_we;
  logic [7:0]  err1_addr;
  logic [63:0] err1_wdata;
  logic [63:0] err1_rdata;

  chan_train #(
    .RD_FIFO_DEPTH (RD_FIFO_DEPTH)
  ) u_train (
    .clk             (phy_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (train_start),
    .start_step      (train_step),
    .busy            (busy),
    .step_running    (step_running),
    .cfg_train       (cfg_train),
    .cfg_rd_base     (cfg_rd_base),
    .cfg_wr_base     (cfg_wr_base),
    .cfg_rdc_pattern (cfg_rdc_pattern),
    .cfg_prbs_seed   (cfg_prbs_seed),
    .cfg_train_wl    (cfg_train_wl),
    .cfg_osc_time    (cfg_osc_time),
    .cfg_drift       (cfg_drift),
    .drift_ref0      (drift_ref0),
    .drift_ref1      (drift_ref1),
    .offset_wr       (offset_wr),
    .offset0         (offset0),
    .offset1         (offset1),
    .trained_set     (trained_set),
    .trained_clear   (trained_clear),
    .drift_ref_wr    (drift_ref_wr),
    .drift_count0    (drift_count0),
    .drift_count1    (drift_count1),
    .unreach_wr      (unreach_wr),
    .unreach_value   (unreach_value),
    .err_timeout     (err_timeout),
    .err_unreachable (err_unreachable),
    .err_drift_limit (err_drift_limit),
    .drift_alarm     (drift_alarm),
    .sweep_rd_en     (sweep_rd_en),
    .sweep_rd_code   (sweep_rd_code),
    .sweep_wr_en     (sweep_wr_en),
    .sweep_wr_pos    (sweep_wr_pos),
    .sweep_upd       (sweep_upd),
    .shadow_wr       (train_shadow_wr),
    .shadow_index    (train_shadow_index),
    .shadow_data     (train_shadow_data),
    .shadow_rd_index (shadow_rd_index),
    .shadow_rd_data  (shadow_rd_data),
    .load_active     (load_active),
    .window_need     (window_need),
    .window_granted  (window_granted),
    .window_ready    (window_ready),
    .cmd_valid       (cmd_valid),
    .cmd_ca          (cmd_ca),
    .cmd_cs          (cmd_cs),
    .rden_run        (rden_run),
    .wck_run         (wck_run),
    .wr_valid        (train_wr_valid),
    .wr_data0        (train_wr_data[0]),
    .wr_data1        (train_wr_data[1]),
    .rd_valid0       (fifo_valid[0]),
    .rd_data0        (fifo_data[0]),
    .rd_valid1       (fifo_valid[1]),
    .rd_data1        (fifo_data[1]),
    .restart_done    (restart_done),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_error       (mem_error),
    .mem_lane        (mem_lane),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata),
    .pat0_ce         (pat0_ce),
    .pat0_we         (pat0_we),
    .pat0_addr       (pat0_addr),
    .pat0_wdata      (pat0_wdata),
    .pat0_rdata      (pat0_rdata),
    .err0_ce         (err0_ce),
    .err0_we         (err0_we),
    .err0_addr       (err0_addr),
    .err0_wdata      (err0_wdata),
    .err0_rdata      (err0_rdata),
    .pat1_ce         (pat1_ce),
    .pat1_we         (pat1_we),
    .pat1_addr       (pat1_addr),
    .pat1_wdata      (pat1_wdata),
    .pat1_rdata      (pat1_rdata),
    .err1_ce         (err1_ce),
    .err1_we         (err1_we),
    .err1_addr       (err1_addr),
    .err1_wdata      (err1_wdata),
    .err1_rdata      (err1_rdata)
  );

  // memories
  sram_256x64 u_pat0 (
    .clk   (phy_clk),
    .ce    (pat0_ce),
    .we    (pat0_we),
    .addr  (pat0_addr),
    .wdata (pat0_wdata),
    .rdata (pat0_rdata)
  );

  sram_256x64 u_err0 (
    .clk   (phy_clk),
    .ce    (err0_ce),
    .we    (err0_we),
    .addr  (err0_addr),
    .wdata (err0_wdata),
    .rdata (err0_rdata)
  );

  sram_256x64 u_pat1 (
    .clk   (phy_clk),
    .ce    (pat1_ce),
    .we    (pat1_we),
    .addr  (pat1_addr),
    .wdata (pat1_wdata),
    .rdata (pat1_rdata)
  );

  sram_256x64 u_err1 (
    .clk   (phy_clk),
    .ce    (err1_ce),
    .we    (err1_we),
    .addr  (err1_addr),
    .wdata (err1_wdata),
    .rdata (err1_rdata)
  );

endmodule
