module chan_train #(parameter int RD_FIFO_DEPTH = 8) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // step start and status
  input  logic        start,
  input  logic [2:0]  start_step,
  output logic        busy,
  output logic [3:0]  step_running,

  // configuration registers
  input  logic [18:0] cfg_train,
  input  logic [9:0]  cfg_rd_base,
  input  logic [11:0] cfg_wr_base,
  input  logic [23:0] cfg_rdc_pattern,
  input  logic [14:0] cfg_prbs_seed,
  input  logic [5:0]  cfg_train_wl,
  input  logic [15:0] cfg_osc_time,
  input  logic [15:0] cfg_drift,
  input  logic [15:0] drift_ref0,
  input  logic [15:0] drift_ref1,

  // results
  output logic        offset_wr,
  output logic [3:0]  offset0,
  output logic [3:0]  offset1,
  output logic        trained_set,
  output logic        trained_clear,
  output logic [1:0]  drift_ref_wr,
  output logic [15:0] drift_count0,
  output logic [15:0] drift_count1,
  output logic        unreach_wr,
  output logic [31:0] unreach_value,
  output logic        err_timeout,
  output logic        err_unreachable,
  output logic        err_drift_limit,
  output logic        drift_alarm,

  // delay codes
  output logic        sweep_rd_en,
  output logic [9:0]  sweep_rd_code,
  output logic        sweep_wr_en,
  output logic [11:0] sweep_wr_pos,
  output logic        sweep_upd,
  output logic        shadow_wr,
  output logic [7:0]  shadow_index,
  output logic [11:0] shadow_data,
  output logic [7:0]  shadow_rd_index,
  input  logic [11:0] shadow_rd_data,
  output logic        load_active,

  // channel window
  output logic        window_need,
  input  logic        window_granted,
  input  logic        window_ready,

  // commands
  output logic        cmd_valid,
  output logic [13:0] cmd_ca,
  output logic [3:0]  cmd_cs,
  output logic        rden_run,
  output logic        wck_run,

  // training write data
  output logic        wr_valid,
  output logic [71:0] wr_data0,
  output logic [71:0] wr_data1,

  // read data
  input  logic        rd_valid0,
  input  logic [71:0] rd_data0,
  input  logic        rd_valid1,
  input  logic [71:0] rd_data1,
  input  logic [1:0]  restart_done,

  // bus access to the memories
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_error,
  input  logic        mem_lane,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic [63:0] mem_rdata,

  // memories
  output logic        pat0_ce, output logic pat0_we, output logic [7:0] pat0_addr, output logic [63:0] pat0_wdata, input logic [63:0] pat0_rdata,
  output logic        err0_ce, output logic err0_we, output logic [7:0] err0_addr, output logic [63:0] err0_wdata, input logic [63:0] err0_rdata,
  output logic        pat1_ce, output logic pat1_we, output logic [7:0] pat1_addr, output logic [63:0] pat1_wdata, input logic [63:0] pat1_rdata,
  output logic        err1_ce, output logic err1_we, output logic [7:0] err1_addr, output logic [63:0] err1_wdata, input logic [63:0] err1_rdata
);

  logic        cmd_req;
  logic [2:0]  cmd_opcode;
  logic [6:0]  cmd_operand;
  logic [7:0]  cmd_data;
  logic        cmd_sent;
  logic        gen_rdc;
  logic        gen_seed;
  logic        gen_fetch;
  logic        gen_load;
  logic [2:0]  gen_word;
  logic        rd_arm;
  logic        rd_wait;
  logic [1:0]  rd_use;
  logic [1:0]  rd_got;
  logic        count_clear;
  logic        acc_read;
  logic        acc_zero;
  logic        acc_write;
  logic        scan_read;
  logic        scan_clear;
  logic        scan_run;
  logic [7:0]  err_address;
  logic        sweep_write;
  logic [11:0] sweep_base;
  logic        drift_start;
  logic [1:0]  drift_exceed;
  logic [1:0]  drift_limited;
  logic [7:0]  drift_move0;
  logic [7:0]  drift_move1;
  logic        update_start;
  logic        update_move;
  logic        update_done;
  logic [17:0] update_unreach;
  logic [1:0]  update_written;
  logic [3:0]  centre_pin;
  logic [11:0] centre0;
  logic [11:0] centre1;
  logic        centre_ok0;
  logic        centre_ok1;
  logic        train_pat0_ce;
  logic        train_pat1_ce;
  logic [7:0]  train_pat0_addr;
  logic [7:0]  train_pat1_addr;
  logic        train_err0_ce;
  logic        train_err1_ce;
  logic        train_err0_we;
  logic        train_err1_we;
  logic [7:0]  train_err0_addr;
  logic [7:0]  train_err1_addr;

  assign window_need = busy;
  assign wck_run = busy;

  chan_train_fsm #(
    .RD_FIFO_DEPTH (RD_FIFO_DEPTH)
  ) u_fsm (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_step      (start_step),
    .busy            (busy),
    .step_running    (step_running),
    .passes_last     (cfg_train[1:0]),
    .bursts_log2     (cfg_train[3:2]),
    .rd_base         (cfg_rd_base),
    .wr_base         (cfg_wr_base),
    .rdc_pattern     (cfg_rdc_pattern),
    .osc_time        (cfg_osc_time),
    .restart_done    (restart_done),
    .window_ready    (window_ready),
    .offset_wr       (offset_wr),
    .offset0         (offset0),
    .offset1         (offset1),
    .trained_set     (trained_set),
    .trained_clear   (trained_clear),
    .drift_ref_wr    (drift_ref_wr),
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
    .load_active     (load_active),
    .rden_run        (rden_run),
    .cmd_req         (cmd_req),
    .cmd_opcode      (cmd_opcode),
    .cmd_operand     (cmd_operand),
    .cmd_data        (cmd_data),
    .cmd_sent        (cmd_sent),
    .wr_valid        (wr_valid),
    .gen_rdc         (gen_rdc),
    .gen_seed        (gen_seed),
    .gen_fetch       (gen_fetch),
    .gen_load        (gen_load),
    .gen_word        (gen_word),
    .rd_arm          (rd_arm),
    .rd_wait         (rd_wait),
    .rd_use          (rd_use),
    .rd_got          (rd_got),
    .count_clear     (count_clear),
    .acc_read        (acc_read),
    .acc_zero        (acc_zero),
    .acc_write       (acc_write),
    .scan_read       (scan_read),
    .scan_clear      (scan_clear),
    .scan_run        (scan_run),
    .err_address     (err_address),
    .sweep_write     (sweep_write),
    .sweep_base      (sweep_base),
    .drift_start     (drift_start),
    .drift_exceed    (drift_exceed),
    .drift_limited   (drift_limited),
    .update_start    (update_start),
    .update_move     (update_move),
    .update_done     (update_done),
    .update_unreach  (update_unreach),
    .update_written  (update_written)
  );

  chan_train_cmd u_cmd (
    .clk            (clk),
    .rst_n          (rst_n),
    .req            (cmd_req),
    .req_opcode     (cmd_opcode),
    .req_operand    (cmd_operand),
    .req_data       (cmd_data),
    .train_wl       (cfg_train_wl),
    .window_granted (window_granted & window_ready),
    .sent           (cmd_sent),
    .cmd_valid      (cmd_valid),
    .cmd_ca         (cmd_ca),
    .cmd_cs         (cmd_cs),
    .wr_valid       (wr_valid)
  );

  chan_train_lane u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rdc_pattern     (cfg_rdc_pattern[7:0]),
    .rdc_invert      (cfg_rdc_pattern[15:8]),
    .prbs_seed       (cfg_prbs_seed),
    .pattern_mode    (cfg_train[18]),
    .threshold       (cfg_train[10:4]),
    .min_window      (cfg_train[17:11]),
    .drift_threshold (cfg_drift[7:0]),
    .drift_gain      (cfg_drift[15:8]),
    .drift_ref       (drift_ref0),
    .gen_rdc         (gen_rdc),
    .gen_seed        (gen_seed),
    .gen_fetch       (gen_fetch),
    .gen_load        (gen_load),
    .gen_word        (gen_word),
    .burst           (wr_data0),
    .rd_arm          (rd_arm),
    .rd_wait         (rd_wait),
    .rd_use          (rd_use),
    .rd_valid        (rd_valid0),
    .rd_data         (rd_data0),
    .rd_got          (rd_got[0]),
    .osc_count       (drift_count0),
    .count_clear     (count_clear),
    .acc_read        (acc_read),
    .acc_zero        (acc_zero),
    .acc_write       (acc_write),
    .scan_read       (scan_read),
    .scan_clear      (scan_clear),
    .scan_run        (scan_run),
    .err_address     (err_address),
    .centre_pin      (centre_pin),
    .centre_write    (sweep_write),
    .centre_base     (sweep_base),
    .centre          (centre0),
    .centre_ok       (centre_ok0),
    .drift_start     (drift_start),
    .drift_exceed    (drift_exceed[0]),
    .drift_limited   (drift_limited[0]),
    .drift_move      (drift_move0),
    .pat_ce          (train_pat0_ce),
    .pat_addr        (train_pat0_addr),
    .pat_rdata       (pat0_rdata),
    .err_ce          (train_err0_ce),
    .err_we          (train_err0_we),
    .err_addr        (train_err0_addr),
    .err_wdata       (err0_wdata),
    .err_rdata       (err0_rdata[62:0])
  );

  chan_train_lane u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rdc_pattern     (cfg_rdc_pattern[7:0]),
    .rdc_invert      (cfg_rdc_pattern[23:16]),
    .prbs_seed       (cfg_prbs_seed),
    .pattern_mode    (cfg_train[18]),
    .threshold       (cfg_train[10:4]),
    .min_window      (cfg_train[17:11]),
    .drift_threshold (cfg_drift[7:0]),
    .drift_gain      (cfg_drift[15:8]),
    .drift_ref       (drift_ref1),
    .gen_rdc         (gen_rdc),
    .gen_seed        (gen_seed),
    .gen_fetch       (gen_fetch),
    .gen_load        (gen_load),
    .gen_word        (gen_word),
    .burst           (wr_data1),
    .rd_arm          (rd_arm),
    .rd_wait         (rd_wait),
    .rd_use          (rd_use),
    .rd_valid        (rd_valid1),
    .rd_data         (rd_data1),
    .rd_got          (rd_got[1]),
    .osc_count       (drift_count1),
    .count_clear     (count_clear),
    .acc_read        (acc_read),
    .acc_zero        (acc_zero),
    .acc_write       (acc_write),
    .scan_read       (scan_read),
    .scan_clear      (scan_clear),
    .scan_run        (scan_run),
    .err_address     (err_address),
    .centre_pin      (centre_pin),
    .centre_write    (sweep_write),
    .centre_base     (sweep_base),
    .centre          (centre1),
    .centre_ok       (centre_ok1),
    .drift_start     (drift_start),
    .drift_exceed    (drift_exceed[1]),
    .drift_limited   (drift_limited[1]),
    .drift_move      (drift_move1),
    .pat_ce          (train_pat1_ce),
    .pat_addr        (train_pat1_addr),
    .pat_rdata       (pat1_rdata),
    .err_ce          (train_err1_ce),
    .err_we          (train_err1_we),
    .err_addr        (train_err1_addr),
    .err_wdata       (err1_wdata),
    .err_rdata       (err1_rdata[62:0])
  );

  chan_train_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (update_start),
    .move            (update_move),
    .write_lines     (sweep_write || update_move),
    .done            (update_done),
    .unreach         (update_unreach),
    .written         (update_written),
    .pin             (centre_pin),
    .centre0         (centre0),
    .centre_ok0      (centre_ok0),
    .centre1         (centre1),
    .centre_ok1      (centre_ok1),
    .exceed          (drift_exceed),
    .move0           (drift_move0),
    .move1           (drift_move1),
    .shadow_rd_index (shadow_rd_index),
    .shadow_rd_data  (shadow_rd_data),
    .shadow_wr       (shadow_wr),
    .shadow_index    (shadow_index),
    .shadow_data     (shadow_data)
  );

  // memory ports: training while a step runs, the bus otherwise
  logic       bus_read_q;
  logic [1:0] bus_select_q;

  assign pat0_ce = busy ? train_pat0_ce : mem_req && !mem_error && !mem_lane;
  assign pat0_we = !busy && mem_write;
  assign pat0_addr = busy ? train_pat0_addr : mem_addr;
  assign pat0_wdata = mem_wdata;
  assign pat1_ce = busy ? train_pat1_ce : mem_req && !mem_error && mem_lane;
  assign pat1_we = !busy && mem_write;
  assign pat1_addr = busy ? train_pat1_addr : mem_addr;
  assign pat1_wdata = mem_wdata;

  // the bus reads the error memories but never writes them
  assign err0_ce = busy ? train_err0_ce : mem_req && mem_error && !mem_lane && !mem_write;
  assign err0_we = busy && train_err0_we;
  assign err0_addr = busy ? train_err0_addr : mem_addr;
  assign err1_ce = busy ? train_err1_ce : mem_req && mem_error && mem_lane && !mem_write;
  assign err1_we = busy && train_err1_we;
  assign err1_addr = busy ? train_err1_addr : mem_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_read_q <= 1'b0;
      bus_select_q <= '0;
    end else begin
      bus_read_q <= mem_req && !mem_write && !busy;
      bus_select_q <= {mem_error, mem_lane};
    end
  end

  always_comb begin
    case (bus_select_q)
      2'b00: mem_rdata = pat0_rdata;
      2'b01: mem_rdata = pat1_rdata;
      2'b10: mem_rdata = err0_rdata;
      default: mem_rdata = err1_rdata;
    endcase
    if (!bus_read_q) begin
      mem_rdata = '0;
    end
  end

endmodule
