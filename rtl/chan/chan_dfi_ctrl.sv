module chan_dfi_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // lane state
  input  logic [1:0] cap_rst,
  input  logic [1:0] restarted,
  input  logic       trained_set,
  output logic [1:0] trained,

  // training
  input  logic       busy,
  input  logic       window_need,
  input  logic       wck_on,
  input  logic       wck_run,
  input  logic       rden_run,

  // phy master window
  output logic       dfi_phymstr_req,
  input  logic       dfi_phymstr_ack,
  output logic       window_granted,

  // phy update of delay codes
  input  logic       update_wr,
  input  logic [2:0] update_groups,
  output logic       dfi_phyupd_req,
  input  logic       dfi_phyupd_ack,
  output logic [2:0] update_load,

  // other handshakes
  input  logic       dfi_ctrlupd_req,
  output logic       dfi_ctrlupd_ack,
  input  logic       dfi_lp_ctrl_req,
  input  logic       dfi_lp_data_req,
  output logic       dfi_lp_ack,
  input  logic       dfi_init_start,
  output logic       dfi_init_complete,

  // read and write enables
  input  logic       dfi_rddata_en,
  input  logic       dfi_wrdata_en,
  output logic       wck_next,
  output logic       rden_next,

  // read valid at the alignment stage, and at the dfi output register
  input  logic [1:0] align_valid,
  output logic       dfi_rddata_valid,
  output logic [1:0] rd_drop,
  output logic       lane_mismatch
);

  // trained flags, cleared by the lane's capture reset
  logic [1:0] ready;
  logic [1:0] lane_valid;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic       lane_rst_n;
    logic [6:0] outstanding;
    logic       accept;

    assign lane_rst_n = rst_n & !cap_rst[l];
    assign ready[l]   = trained[l] & restarted[l] & !cap_rst[l];
    assign accept     = dfi_rddata_en & ready[l];

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        trained[l] <= 1'b0;
      end else if (trained_set) begin
        trained[l] <= 1'b1;
      end
    end

    // reads accepted and not yet returned
    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        outstanding <= '0;
      end else if (accept && !(lane_valid[l] && outstanding != 0)) begin
        outstanding <= outstanding + 7'd1;
      end else if (!accept && lane_valid[l] && outstanding != 0) begin
        outstanding <= outstanding - 7'd1;
      end
    end

    assign rd_drop[l] = (dfi_rddata_en & !ready[l]) | (cap_rst[l] & outstanding != 0);
  end

  // read valid of the channel
  assign lane_valid    = align_valid & ready;
  assign lane_mismatch = lane_valid[0] ^ lane_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_rddata_valid <= 1'b0;
    end else begin
      dfi_rddata_valid <= &lane_valid;
    end
  end

  // phy master window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_phymstr_req <= 1'b1;
    end else begin
      dfi_phymstr_req <= busy | window_need | !ready[0] | !ready[1];
    end
  end

  assign window_granted = dfi_phymstr_req & dfi_phymstr_ack;

  // phy update
  logic [2:0] update_pending;
  logic [2:0] update_pending_next;
  logic       update_now;

  assign update_now          = dfi_phyupd_req & dfi_phyupd_ack;
  assign update_load         = update_now ? update_pending : 3'b000;
  assign update_pending_next = (update_now ? 3'b000 : update_pending) | (update_wr ? update_groups : 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= '0;
      dfi_phyupd_req <= 1'b0;
    end else begin
      update_pending <= update_pending_next;
      dfi_phyupd_req <= |update_pending_next;
    end
  end

  // controller update, low power and init
  logic init_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_ctrlupd_ack   <= 1'b0;
      dfi_lp_ack        <= 1'b0;
      init_idle         <= 1'b0;
      dfi_init_complete <= 1'b0;
    end else begin
      dfi_ctrlupd_ack   <= dfi_ctrlupd_req & !busy;
      dfi_lp_ack        <= (dfi_lp_ctrl_req | dfi_lp_data_req) & !busy;
      init_idle         <= !dfi_init_start;
      dfi_init_complete <= init_idle & !dfi_init_start;
    end
  end

  // wck runs for 16 cycles after a read or write enable
  logic [3:0] wck_hold;
  logic       data_en;
  logic       rddata_en_q;

  assign data_en = dfi_rddata_en | dfi_wrdata_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wck_hold    <= '0;
      rddata_en_q <= 1'b0;
    end else begin
      rddata_en_q <= dfi_rddata_en;
      if (data_en) begin
        wck_hold <= 4'd15;
      end else if (wck_hold != 0) begin
        wck_hold <= wck_hold - 4'd1;
      end
    end
  end

  assign wck_next  = wck_on | wck_run | data_en | (wck_hold != 0);
  assign rden_next = rden_run | rddata_en_q;

endmodule
