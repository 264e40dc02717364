module chan_regs #(
  parameter int RD_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // broadcast and collect bus
  input  logic        bc_sel,
  input  logic        bc_write,
  input  logic [11:0] bc_addr,
  input  logic [31:0] bc_wdata,
  output logic        cl_ack,
  output logic [31:0] cl_rdata,
  output logic [7:0]  cl_status,
  output logic        dfi_error,

  // control
  output logic        rd_dbi_en,
  output logic        wr_dbi_en,
  output logic        wr_dm_en,
  output logic [1:0]  cap_rst,
  output logic        wck_on,
  output logic [3:0]  rd_offset0,
  output logic [3:0]  rd_offset1,
  output logic [1:0]  rd_align0,
  output logic [1:0]  rd_align1,

  // training
  output logic        train_start,
  output logic [2:0]  train_step,
  input  logic        busy,
  input  logic [3:0]  step_running,
  input  logic        drift_alarm,
  output logic [18:0] cfg_train,
  output logic [9:0]  cfg_rd_base,
  output logic [11:0] cfg_wr_base,
  output logic [23:0] cfg_rdc_pattern,
  output logic [14:0] cfg_prbs_seed,
  output logic [5:0]  cfg_train_wl,
  output logic [15:0] cfg_osc_time,
  output logic [15:0] cfg_drift,
  output logic [15:0] drift_ref0,
  output logic [15:0] drift_ref1,
  input  logic        offset_wr,
  input  logic [3:0]  offset0,
  input  logic [3:0]  offset1,
  input  logic [1:0]  drift_ref_wr,
  input  logic [15:0] drift_count0,
  input  logic [15:0] drift_count1,
  input  logic        unreach_wr,
  input  logic [31:0] unreach_value,
  input  logic        err_timeout,
  input  logic        err_unreachable,
  input  logic        err_drift_limit,

  // status
  input  logic [1:0]  trained,
  input  logic [1:0]  restart_done,
  input  logic [1:0]  cap_active,
  input  logic        init_complete,
  input  logic        window,
  input  logic [1:0]  rd_drop,
  input  logic        lane_mismatch,

  // delay codes, line reads answer in the next cycle
  output logic        shadow_wr,
  output logic [7:0]  shadow_index,
  output logic [11:0] shadow_data,
  output logic        line_rd,
  output logic [7:0]  line_index,
  output logic        line_active,
  input  logic [11:0] line_data,
  output logic        update_wr,
  output logic [2:0]  update_groups,

  // memories
  output logic        mem_req,
  output logic        mem_write,
  output logic        mem_error,
  output logic        mem_lane,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  localparam logic [4:0] ADDR_ID          = 5'h00;
  localparam logic [4:0] ADDR_CTRL        = 5'h01;
  localparam logic [4:0] ADDR_STATUS      = 5'h02;
  localparam logic [4:0] ADDR_ERR         = 5'h03;
  localparam logic [4:0] ADDR_TRAIN_CMD   = 5'h04;
  localparam logic [4:0] ADDR_TRAIN_CFG   = 5'h05;
  localparam logic [4:0] ADDR_RD_BASE     = 5'h06;
  localparam logic [4:0] ADDR_WR_BASE     = 5'h07;
  localparam logic [4:0] ADDR_RDC_PATTERN = 5'h08;
  localparam logic [4:0] ADDR_PRBS_SEED   = 5'h09;
  localparam logic [4:0] ADDR_RD_OFFSET   = 5'h0A;
  localparam logic [4:0] ADDR_RD_ALIGN    = 5'h0B;
  localparam logic [4:0] ADDR_TRAIN_WL    = 5'h0C;
  localparam logic [4:0] ADDR_OSC_TIME    = 5'h0D;
  localparam logic [4:0] ADDR_DRIFT_CFG   = 5'h0E;
  localparam logic [4:0] ADDR_DRIFT_REF0  = 5'h0F;
  localparam logic [4:0] ADDR_DRIFT_REF1  = 5'h10;
  localparam logic [4:0] ADDR_UNREACH     = 5'h11;
  localparam logic [4:0] ADDR_DLY_UPDATE  = 5'h12;
  localparam logic [4:0] ADDR_PAT_ADDR    = 5'h13;
  localparam logic [4:0] ADDR_PAT_DATA_LO = 5'h14;
  localparam logic [4:0] ADDR_PAT_DATA_HI = 5'h15;
  localparam logic [4:0] ADDR_ERR_ADDR    = 5'h16;
  localparam logic [4:0] ADDR_ERR_DATA_LO = 5'h17;
  localparam logic [4:0] ADDR_ERR_DATA_HI = 5'h18;

  localparam logic [3:0] MAX_OFFSET = 4'(RD_FIFO_DEPTH - 1);

  function automatic logic [3:0] limit_offset(logic [3:0] value);
    if (value < 4'd2) begin
      return 4'd2;
    end else if (value > MAX_OFFSET) begin
      return MAX_OFFSET;
    end else begin
      return value;
    end
  endfunction

  // request register, cycle n
  // memory accesses are decoded ahead of the register, because the request
  // goes on to the memory pins within the next cycle
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_mem;
  logic        req_mem_err;
  logic        bc_mem;
  logic        bc_mem_err;

  assign bc_mem_err = !bc_write && bc_addr == {7'd0, ADDR_ERR_DATA_LO};
  assign bc_mem     = bc_mem_err
                    || (!bc_write && bc_addr == {7'd0, ADDR_PAT_DATA_LO})
                    || (bc_write && bc_addr == {7'd0, ADDR_PAT_DATA_HI});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= bc_sel;
    end
  end

  chan_gated_data #(
    .WIDTH (47)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (bc_sel),
    .d       ({bc_mem, bc_mem_err, bc_write, bc_addr, bc_wdata}),
    .q       ({req_mem, req_mem_err, req_write, req_addr, req_wdata})
  );

  // decode, cycle n+1
  logic [31:0] hit;
  logic        line_exists;
  logic        is_shadow;
  logic        is_active;
  logic        known;
  logic        wr;
  logic        rd;

  always_comb begin
    hit = '0;
    if (req_addr[11:5] == 7'd0) begin
      hit[req_addr[4:0]] = 1'b1;
    end
  end

  always_comb begin
    case (req_addr[7:4])
      4'h0, 4'h1, 4'h4, 4'h5: line_exists = req_addr[3:0] <= 4'd8;
      4'h2, 4'h6:             line_exists = req_addr[3:0] <= 4'd4;
      4'h8:                   line_exists = req_addr[3:0] <= 4'd9;
      default:                line_exists = 1'b0;
    endcase
  end

  assign is_shadow = req_addr[11:8] == 4'h1 && line_exists;
  assign is_active = req_addr[11:8] == 4'h3 && line_exists;
  assign known     = |hit[ADDR_ERR_DATA_HI:0] | is_shadow | is_active;
  assign wr        = req_valid & req_write;
  assign rd        = req_valid & !req_write;

  // accesses that a running step owns
  logic held_write;
  logic held_read;
  logic collision;
  logic bad_addr;
  logic free;

  assign held_write = hit[ADDR_TRAIN_CMD] | (|hit[ADDR_PRBS_SEED:ADDR_TRAIN_CFG]) | hit[ADDR_RD_OFFSET]
                    | (|hit[ADDR_DRIFT_REF1:ADDR_TRAIN_WL]) | hit[ADDR_DLY_UPDATE] | is_shadow
                    | hit[ADDR_PAT_DATA_LO] | hit[ADDR_PAT_DATA_HI];
  assign held_read  = hit[ADDR_PAT_DATA_LO] | hit[ADDR_PAT_DATA_HI]
                    | hit[ADDR_ERR_DATA_LO] | hit[ADDR_ERR_DATA_HI];
  assign collision  = busy & ((wr & held_write) | (rd & held_read));
  assign bad_addr   = req_valid & !known;
  assign free       = !busy;

  // control
  logic [5:0] ctrl;

  chan_gated_reg #(
    .WIDTH (6)
  ) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_CTRL]),
    .d       (req_wdata[5:0]),
    .q       (ctrl)
  );

  assign rd_dbi_en = ctrl[0];
  assign wr_dbi_en = ctrl[1];
  assign wr_dm_en  = ctrl[2];
  assign cap_rst   = ctrl[4:3];
  assign wck_on    = ctrl[5];

  // training settings
  chan_gated_reg #(
    .WIDTH       (19),
    .RESET_VALUE (19'h0_8005)
  ) u_train_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_TRAIN_CFG] & free),
    .d       (req_wdata[18:0]),
    .q       (cfg_train)
  );

  chan_gated_reg #(
    .WIDTH       (10),
    .RESET_VALUE (10'h1C0)
  ) u_rd_base (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_RD_BASE] & free),
    .d       (req_wdata[9:0]),
    .q       (cfg_rd_base)
  );

  chan_gated_reg #(
    .WIDTH       (12),
    .RESET_VALUE (12'h5C0)
  ) u_wr_base (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_WR_BASE] & free),
    .d       (req_wdata[11:0]),
    .q       (cfg_wr_base)
  );

  chan_gated_reg #(
    .WIDTH       (24),
    .RESET_VALUE (24'h00_0055)
  ) u_rdc_pattern (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_RDC_PATTERN] & free),
    .d       (req_wdata[23:0]),
    .q       (cfg_rdc_pattern)
  );

  // a zero seed would stop the generator, so it is stored as 1
  chan_gated_reg #(
    .WIDTH       (15),
    .RESET_VALUE (15'h7FFF)
  ) u_prbs_seed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_PRBS_SEED] & free),
    .d       (req_wdata[14:0] == 15'd0 ? 15'd1 : req_wdata[14:0]),
    .q       (cfg_prbs_seed)
  );

  chan_gated_reg #(
    .WIDTH       (6),
    .RESET_VALUE (6'd8)
  ) u_train_wl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_TRAIN_WL] & free),
    .d       (req_wdata[5:0]),
    .q       (cfg_train_wl)
  );

  chan_gated_reg #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0100)
  ) u_osc_time (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_OSC_TIME] & free),
    .d       (req_wdata[15:0]),
    .q       (cfg_osc_time)
  );

  chan_gated_reg #(
    .WIDTH       (16),
    .RESET_VALUE (16'h1002)
  ) u_drift_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_DRIFT_CFG] & free),
    .d       (req_wdata[15:0]),
    .q       (cfg_drift)
  );

  // drift references, from the bus or from an osc ref step
  chan_gated_reg #(
    .WIDTH (16)
  ) u_drift_ref0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((wr & hit[ADDR_DRIFT_REF0] & free) | drift_ref_wr[0]),
    .d       (drift_ref_wr[0] ? drift_count0 : req_wdata[15:0]),
    .q       (drift_ref0)
  );

  chan_gated_reg #(
    .WIDTH (16)
  ) u_drift_ref1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((wr & hit[ADDR_DRIFT_REF1] & free) | drift_ref_wr[1]),
    .d       (drift_ref_wr[1] ? drift_count1 : req_wdata[15:0]),
    .q       (drift_ref1)
  );

  // read offsets, from the bus or from an offset step, limited to 2 .. depth-1
  logic [7:0] rd_offset;

  chan_gated_reg #(
    .WIDTH       (8),
    .RESET_VALUE (8'h22)
  ) u_rd_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((wr & hit[ADDR_RD_OFFSET] & free) | offset_wr),
    .d       (offset_wr ? {limit_offset(offset1), limit_offset(offset0)}
                        : {limit_offset(req_wdata[7:4]), limit_offset(req_wdata[3:0])}),
    .q       (rd_offset)
  );

  assign rd_offset0 = rd_offset[3:0];
  assign rd_offset1 = rd_offset[7:4];

  logic [3:0] rd_align;

  chan_gated_reg #(
    .WIDTH (4)
  ) u_rd_align (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_RD_ALIGN]),
    .d       (req_wdata[3:0]),
    .q       (rd_align)
  );

  assign rd_align0 = rd_align[1:0];
  assign rd_align1 = rd_align[3:2];

  // unreachable pins of the last step, [18] offset, [17:9] lane 1, [8:0] lane 0
  logic [18:0] unreach;

  chan_gated_reg #(
    .WIDTH (19)
  ) u_unreach (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (unreach_wr),
    .d       ({unreach_value[31], unreach_value[24:16], unreach_value[8:0]}),
    .q       (unreach)
  );

  // step start
  assign train_start = wr & hit[ADDR_TRAIN_CMD] & free & (req_wdata[2:0] != 3'd0) & (req_wdata[2:0] != 3'd7);
  assign train_step  = req_wdata[2:0];

  // delay-code shadows and update
  assign shadow_wr     = wr & is_shadow & free;
  assign shadow_index  = req_addr[7:0];
  assign shadow_data   = req_wdata[11:0];
  assign line_rd       = rd;
  assign line_index    = req_addr[7:0];
  assign line_active   = req_addr[9];
  assign update_wr     = wr & hit[ADDR_DLY_UPDATE] & free;
  assign update_groups = req_wdata[2:0];

  // memory access
  logic [8:0]  pat_addr;
  logic [8:0]  err_addr;
  logic [31:0] pat_low;
  logic [31:0] pat_high;
  logic [31:0] err_high;
  logic        pat_step;
  logic        err_step;
  logic        mem_read;

  assign pat_step = req_valid & hit[ADDR_PAT_DATA_HI] & free;
  assign err_step = rd & hit[ADDR_ERR_DATA_HI] & free;
  assign mem_read = rd & req_mem & free;

  chan_gated_reg #(
    .WIDTH (9)
  ) u_pat_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((wr & hit[ADDR_PAT_ADDR]) | pat_step),
    .d       (pat_step ? {pat_addr[8], pat_addr[7:0] + 8'd1} : req_wdata[8:0]),
    .q       (pat_addr)
  );

  chan_gated_reg #(
    .WIDTH (9)
  ) u_err_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((wr & hit[ADDR_ERR_ADDR]) | err_step),
    .d       (err_step ? {err_addr[8], err_addr[7:0] + 8'd1} : req_wdata[8:0]),
    .q       (err_addr)
  );

  chan_gated_reg #(
    .WIDTH (32)
  ) u_pat_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (wr & hit[ADDR_PAT_DATA_LO] & free),
    .d       (req_wdata),
    .q       (pat_low)
  );

  assign mem_req   = req_valid & req_mem & free;
  assign mem_write = req_write;
  assign mem_error = req_mem_err;
  assign mem_lane  = req_mem_err ? err_addr[8] : pat_addr[8];
  assign mem_addr  = req_mem_err ? err_addr[7:0] : pat_addr[7:0];
  assign mem_wdata = {req_wdata, pat_low};

  // error flags, a new event wins over a clear in the same cycle
  logic [7:0] err;
  logic [7:0] err_set;
  logic [7:0] err_clear;

  assign err_set   = {bad_addr, err_drift_limit, err_unreachable, err_timeout,
                      collision, lane_mismatch, rd_drop};
  assign err_clear = (wr & hit[ADDR_ERR]) ? req_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err       <= '0;
      dfi_error <= 1'b0;
    end else begin
      err       <= (err & ~err_clear) | err_set;
      dfi_error <= |(err_set & ~err);
    end
  end

  // status
  logic [7:0] status;

  assign status = {err[1] | err[0], window, init_complete, drift_alarm, |err, busy, trained};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_status <= '0;
    end else begin
      cl_status <= status;
    end
  end

  // register read, cycle n+1
  // a _HI read right behind its _LO read takes the high half straight from the memory
  logic        ack;
  logic        read;
  logic        read_line;
  logic        read_mem;
  logic        read_err;
  logic [31:0] pat_high_now;
  logic [31:0] err_high_now;
  logic [31:0] reg_value;

  assign pat_high_now = (read_mem & !read_err) ? mem_rdata[63:32] : pat_high;
  assign err_high_now = (read_mem & read_err) ? mem_rdata[63:32] : err_high;

  always_comb begin
    reg_value = '0;
    if (req_addr[11:5] == 7'd0) begin
      case (req_addr[4:0])
        ADDR_ID:          reg_value = 32'h4446_0100;
        ADDR_CTRL:        reg_value = {26'd0, ctrl};
        ADDR_STATUS:      reg_value = {16'd0, step_running, cap_active, restart_done, status};
        ADDR_ERR:         reg_value = {24'd0, err};
        ADDR_TRAIN_CFG:   reg_value = {13'd0, cfg_train};
        ADDR_RD_BASE:     reg_value = {22'd0, cfg_rd_base};
        ADDR_WR_BASE:     reg_value = {20'd0, cfg_wr_base};
        ADDR_RDC_PATTERN: reg_value = {8'd0, cfg_rdc_pattern};
        ADDR_PRBS_SEED:   reg_value = {17'd0, cfg_prbs_seed};
        ADDR_RD_OFFSET:   reg_value = {24'd0, rd_offset};
        ADDR_RD_ALIGN:    reg_value = {28'd0, rd_align};
        ADDR_TRAIN_WL:    reg_value = {26'd0, cfg_train_wl};
        ADDR_OSC_TIME:    reg_value = {16'd0, cfg_osc_time};
        ADDR_DRIFT_CFG:   reg_value = {16'd0, cfg_drift};
        ADDR_DRIFT_REF0:  reg_value = {drift_count0, drift_ref0};
        ADDR_DRIFT_REF1:  reg_value = {drift_count1, drift_ref1};
        ADDR_UNREACH:     reg_value = {unreach[18], 6'd0, unreach[17:9], 7'd0, unreach[8:0]};
        ADDR_PAT_ADDR:    reg_value = {23'd0, pat_addr};
        ADDR_PAT_DATA_HI: reg_value = free ? pat_high_now : 32'd0;
        ADDR_ERR_ADDR:    reg_value = {23'd0, err_addr};
        ADDR_ERR_DATA_HI: reg_value = free ? err_high_now : 32'd0;
        default:          reg_value = '0;
      endcase
    end
  end

  logic [31:0] reg_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      read      <= 1'b0;
      read_line <= 1'b0;
      read_mem  <= 1'b0;
      read_err  <= 1'b0;
    end else begin
      ack       <= req_valid;
      read      <= rd;
      read_line <= is_shadow | is_active;
      read_mem  <= mem_read;
      read_err  <= req_mem_err;
    end
  end

  chan_gated_data #(
    .WIDTH (32)
  ) u_read_value (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rd),
    .d       (reg_value),
    .q       (reg_value_q)
  );

  // collect, cycle n+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_ack   <= 1'b0;
      cl_rdata <= '0;
    end else begin
      cl_ack <= ack;
      if (!read) begin
        cl_rdata <= '0;
      end else if (read_mem) begin
        cl_rdata <= mem_rdata[31:0];
      end else if (read_line) begin
        cl_rdata <= {20'd0, line_data};
      end else begin
        cl_rdata <= reg_value_q;
      end
    end
  end

  // high halves of the last word read, returned by the _HI reads
  chan_gated_reg #(
    .WIDTH (32)
  ) u_pat_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_mem & !read_err),
    .d       (mem_rdata[63:32]),
    .q       (pat_high)
  );

  chan_gated_reg #(
    .WIDTH (32)
  ) u_err_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_mem & read_err),
    .d       (mem_rdata[63:32]),
    .q       (err_high)
  );

endmodule
