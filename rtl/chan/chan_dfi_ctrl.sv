module chan_dfi_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // lane state
  input  logic [1:0] cap_rst,
  output logic [1:0] cap_active,
  input  logic [1:0] restarted,
  input  logic       trained_set,
  input  logic       trained_clear,
  output logic [1:0] trained,

  // training
  input  logic       busy,
  input  logic       window_need,
  input  logic       load_active,
  input  logic       wck_on,
  input  logic       wck_run,
  input  logic       rden_run,
  input  logic       read_timeout,

  // phy master window
  output logic       dfi_phymstr_req,
  input  logic       dfi_phymstr_ack,
  output logic       window_granted,
  output logic       window_ready,
  output logic       window_owned,
  output logic [1:0] rd_window,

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

  // commands, read and write enables
  input  logic       dfi_command,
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

  // reads outstanding and drain
  logic [1:0] ready;
  logic [1:0] lane_valid;
  logic [1:0] pending;
  logic [1:0] cap_request;
  logic       data_en;
  logic [3:0] wck_hold;
  logic       command_sent;
  logic [5:0] command_hold;
  logic       command_quiet;
  logic       drained;
  logic       reset_window;

  // a command sent before the grant has its enable still to come, at the memory's read or
  // write latency, so the drain also waits 64 cycles from the last command that reached the
  // ca slice: the span in which training's own reads must return (READ_TIMEOUT)
  assign data_en       = dfi_rddata_en | dfi_wrdata_en;
  assign command_sent  = dfi_command & !window_granted;
  assign command_quiet = command_hold == 6'd0 && !command_sent;
  assign drained       = wck_hold == 4'd0 && !data_en && command_quiet && pending == 2'b00;
  assign reset_window  = dfi_phymstr_req & dfi_phymstr_ack & !dfi_rddata_en & command_quiet
                       & (pending == 2'b00);

  // reads that have neither returned nor been followed by another read for
  // this long are taken as lost, so that a dropped command cannot stall the drain
  localparam logic [6:0] READ_LOST = 7'd127;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic       lane_rst_n;
    logic [6:0] outstanding;
    logic [6:0] silent;
    logic       expire;
    logic       accept;
    logic       cap_rst_q;
    logic       armed;
    logic       apply;
    logic [1:0] min_count;

    assign lane_rst_n = rst_n & !cap_active[l];
    assign ready[l]   = trained[l] & restarted[l] & !cap_active[l];
    assign accept     = dfi_rddata_en & ready[l];

    always_ff @(posedge clk) begin
      if (!lane_rst_n || trained_clear) begin
        trained[l] <= 1'b0;
      end else if (trained_set) begin
        trained[l] <= 1'b1;
      end
    end

    // reads accepted and not yet returned
    assign expire = silent == READ_LOST && !accept && !lane_valid[l];

    always_ff @(posedge clk) begin
      if (!lane_rst_n || expire) begin
        outstanding <= '0;
      end else if (accept && !(lane_valid[l] && outstanding != 0)) begin
        outstanding <= outstanding + 7'd1;
      end else if (!accept && lane_valid[l] && outstanding != 0) begin
        outstanding <= outstanding - 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!lane_rst_n || expire || accept || lane_valid[l] || outstanding == 7'd0) begin
        silent <= '0;
      end else begin
        silent <= silent + 7'd1;
      end
    end

    assign pending[l] = outstanding != 7'd0;
    assign rd_drop[l] = (dfi_rddata_en & !ready[l]) | expire;

    // capture reset request
    // a rising CTRL bit arms it, and it is applied only inside the granted
    // window with the channel's reads returned, so no accepted read is lost
    assign cap_request[l] = armed | (cap_rst[l] & !cap_rst_q);
    assign apply          = cap_request[l] & reset_window;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cap_rst_q     <= 1'b0;
        armed         <= 1'b0;
        cap_active[l] <= 1'b0;
        min_count     <= '0;
      end else begin
        cap_rst_q <= cap_rst[l];
        armed     <= cap_request[l] & !apply;
        if (apply) begin
          cap_active[l] <= 1'b1;
          min_count     <= 2'd3;
        end else if (min_count != 2'd0) begin
          min_count <= min_count - 2'd1;
        end else if (!cap_rst[l]) begin
          cap_active[l] <= 1'b0;
        end
      end
    end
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

  // phy master window, held for 8 cycles after the codes of a load appear, and for 16
  // cycles after a read time-out, by when a burst that the read gate let in has left
  // the fifo (offset at most 12) and the dbi stage
  logic [3:0] master_hold;
  logic [4:0] flush_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_hold <= '0;
    end else if (load_active) begin
      master_hold <= 4'd8;
    end else if (master_hold != 4'd0) begin
      master_hold <= master_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hold <= '0;
    end else if (read_timeout) begin
      flush_hold <= 5'd16;
    end else if (flush_hold != 5'd0) begin
      flush_hold <= flush_hold - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_phymstr_req <= 1'b1;
    end else begin
      dfi_phymstr_req <= busy | window_need | !ready[0] | !ready[1] | (cap_request != 2'b00)
                       | load_active | (master_hold != 4'd0) | (flush_hold != 5'd0);
    end
  end

  assign window_granted = dfi_phymstr_req & dfi_phymstr_ack;

  // read data with no dfi read of the lane outstanding is training data, also after the window
  // that sent its command has ended, since dfi returns read data only for a dfi_rddata_en
  assign rd_window = ~pending;

  // granted and drained in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= window_granted & drained;
    end
  end

  // dfi write data is taken until the window is drained, so writes sent before the grant complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_owned <= 1'b0;
    end else if (!window_granted) begin
      window_owned <= 1'b0;
    end else if (window_granted && drained) begin
      window_owned <= 1'b1;
    end
  end

  // phy update: request, grant, drain, load, 8 cycles to settle, release
  typedef enum logic [2:0] {
    UPD_IDLE,
    UPD_WAIT,
    UPD_LOAD,
    UPD_HOLD,
    UPD_END
  } update_state_t;

  update_state_t update_state;
  logic [2:0]    update_pending;
  logic [2:0]    update_pending_next;
  logic          update_ready;
  logic [3:0]    update_hold;

  assign update_load         = update_state == UPD_LOAD ? update_pending : 3'b000;
  assign update_pending_next = (update_state == UPD_LOAD ? 3'b000 : update_pending)
                             | (update_wr ? update_groups : 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_state   <= UPD_IDLE;
      update_pending <= '0;
      update_ready   <= 1'b0;
      update_hold    <= '0;
      dfi_phyupd_req <= 1'b0;
    end else begin
      update_pending <= update_pending_next;
      // a pending update waits for a running step, whose sweeps own the active codes
      update_ready   <= dfi_phyupd_req & dfi_phyupd_ack & drained & !busy;
      case (update_state)
        UPD_IDLE: begin
          if (update_pending_next != 3'b000) begin
            update_state   <= UPD_WAIT;
            dfi_phyupd_req <= 1'b1;
          end
        end

        UPD_WAIT: begin
          if (update_ready) begin
            update_state <= UPD_LOAD;
          end
        end

        UPD_LOAD: begin
          update_hold  <= 4'd8;
          update_state <= UPD_HOLD;
        end

        UPD_HOLD: begin
          if (update_hold == 4'd0) begin
            update_state   <= UPD_END;
            dfi_phyupd_req <= 1'b0;
          end else begin
            update_hold <= update_hold - 4'd1;
          end
        end

        // a new request waits until the controller has released the last one
        UPD_END: begin
          if (!dfi_phyupd_ack) begin
            if (update_pending_next != 3'b000) begin
              update_state   <= UPD_WAIT;
              dfi_phyupd_req <= 1'b1;
            end else begin
              update_state <= UPD_IDLE;
            end
          end
        end

        default: begin
          update_state   <= UPD_IDLE;
          dfi_phyupd_req <= 1'b0;
        end
      endcase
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

  // wck runs for 16 cycles after a read or write enable, and the same count tells the drain
  // that no enable came in the last 16 cycles
  logic rddata_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wck_hold     <= '0;
      command_hold <= '0;
      rddata_en_q  <= 1'b0;
    end else begin
      rddata_en_q <= dfi_rddata_en;
      if (data_en) begin
        wck_hold <= 4'd15;
      end else if (wck_hold != 0) begin
        wck_hold <= wck_hold - 4'd1;
      end
      if (command_sent) begin
        command_hold <= 6'd63;
      end else if (command_hold != 0) begin
        command_hold <= command_hold - 6'd1;
      end
    end
  end

  assign wck_next  = wck_on | wck_run | data_en | (wck_hold != 0);
  assign rden_next = rden_run | rddata_en_q;

endmodule
