module chan_train_fsm #(
  parameter int RD_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // step control
  input  logic        start,
  input  logic [2:0]  start_step,
  output logic        busy,
  output logic [3:0]  step_running,

  // configuration
  input  logic [1:0]  passes_last,
  input  logic [1:0]  bursts_log2,
  input  logic [9:0]  rd_base,
  input  logic [11:0] wr_base,
  input  logic [23:0] rdc_pattern,
  input  logic [15:0] osc_time,
  input  logic [1:0]  restart_done,
  input  logic        window_ready,

  // results
  output logic        offset_wr,
  output logic [3:0]  offset0,
  output logic [3:0]  offset1,
  output logic        trained_set,
  output logic        trained_clear,
  output logic [1:0]  drift_ref_wr,
  output logic        unreach_wr,
  output logic [31:0] unreach_value,
  output logic        err_timeout,
  output logic        err_unreachable,
  output logic        err_drift_limit,
  output logic        drift_alarm,

  // sweep and load of the active codes
  output logic        sweep_rd_en,
  output logic [9:0]  sweep_rd_code,
  output logic        sweep_wr_en,
  output logic [11:0] sweep_wr_pos,
  output logic        sweep_upd,
  output logic        load_active,
  output logic        rden_run,

  // command generator
  output logic        cmd_req,
  output logic [2:0]  cmd_opcode,
  output logic [6:0]  cmd_operand,
  output logic [7:0]  cmd_data,
  input  logic        cmd_sent,
  input  logic        wr_valid,

  // lanes
  output logic        gen_rdc,
  output logic        gen_seed,
  output logic        gen_fetch,
  output logic        gen_load,
  output logic [2:0]  gen_word,
  output logic        rd_arm,
  output logic        rd_wait,
  output logic [1:0]  rd_use,
  input  logic [1:0]  rd_got,
  output logic        count_clear,
  output logic        acc_read,
  output logic        acc_zero,
  output logic        acc_write,
  output logic        scan_read,
  output logic        scan_clear,
  output logic        scan_run,
  output logic [7:0]  err_address,
  output logic        sweep_write,
  output logic [11:0] sweep_base,
  output logic        drift_start,
  input  logic [1:0]  drift_exceed,
  input  logic [1:0]  drift_limited,

  // shadow update
  output logic        update_start,
  output logic        update_move,
  input  logic        update_done,
  input  logic [17:0] update_unreach,
  input  logic [1:0]  update_written
);

  localparam logic [2:0] STEP_OFFSET = 3'd1;
  localparam logic [2:0] STEP_READ = 3'd2;
  localparam logic [2:0] STEP_WRITE = 3'd3;
  localparam logic [2:0] STEP_DRIFT = 3'd4;
  localparam logic [2:0] STEP_OSCREF = 3'd5;
  localparam logic [2:0] STEP_FULL = 3'd6;

  localparam logic [2:0] OP_MRW = 3'd1;
  localparam logic [2:0] OP_MRR = 3'd2;
  localparam logic [2:0] OP_RDC = 3'd3;
  localparam logic [2:0] OP_WFF = 3'd4;
  localparam logic [2:0] OP_RFF = 3'd5;
  localparam logic [2:0] OP_OSCS = 3'd6;
  localparam logic [2:0] OP_OSCE = 3'd7;

  localparam logic [1:0] USE_OFFSET = 2'd0;
  localparam logic [1:0] USE_COMPARE = 2'd1;
  localparam logic [1:0] USE_LOW = 2'd2;
  localparam logic [1:0] USE_HIGH = 2'd3;

  // largest arrival difference that still gives an offset of at most depth - 1
  localparam logic [6:0] OFFSET_SPAN = 7'(RD_FIFO_DEPTH - 3);

  // a burst must reach the read register within 64 cycles of its command on the ca slice
  localparam logic [6:0] READ_TIMEOUT = 7'd66;

  typedef enum logic [5:0] {
    IDLE,
    PHASE,
    MRW,
    OFS_SET,
    OFS_WAIT,
    OFS_RDC,
    OFS_MAX,
    OFS_DIFF,
    OFS_DONE,
    CODE_SET,
    SETTLE,
    RD_CMD,
    RD_WAIT,
    WR_FETCH,
    WR_LOAD,
    WR_CMD,
    WR_DATA,
    RF_BEGIN,
    RF_FETCH,
    RF_LOAD,
    RF_CMD,
    ACC,
    SCAN_CLEAR,
    SCAN,
    SCAN_FLUSH,
    UPDATE,
    LOAD,
    OSC_START,
    OSC_RUN,
    MRR_LOW,
    MRR_HIGH,
    DRIFT_CALC,
    TIMEOUT,
    PHASE_END,
    STEP_END
  } state_t;

  state_t      state;
  logic [2:0]  step_code;
  logic [2:0]  phase;
  logic        aborting;
  logic [1:0]  mrw_index;
  logic [6:0]  timer;
  logic [6:0]  wait_count;
  logic [15:0] osc_count;
  logic [6:0]  code;
  logic [1:0]  pass;
  logic [2:0]  burst;
  logic [1:0]  seen;
  logic [6:0]  arrival0;
  logic [6:0]  arrival1;
  logic [6:0]  arrival_max;
  logic [6:0]  delta0;
  logic [6:0]  delta1;
  logic        burst_last;
  logic        osc_due;
  logic [12:0] sweep_position;

  assign sweep_write = phase == STEP_WRITE;
  assign burst_last = burst == {bursts_log2 == 2'd3, bursts_log2[1], bursts_log2 != 2'd0};
  assign osc_due = osc_count[15:2] == '0 && osc_count[1:0] != 2'd3;

  // commands
  always_comb begin
    cmd_req = 1'b0;
    cmd_opcode = OP_RDC;
    cmd_operand = '0;
    cmd_data = '0;
    case (state)
      MRW: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_MRW;
        case (mrw_index)
          2'd0: begin
            cmd_operand = 7'd32;
            cmd_data = rdc_pattern[7:0];
          end
          2'd1: begin
            cmd_operand = 7'd15;
            cmd_data = rdc_pattern[15:8];
          end
          default: begin
            cmd_operand = 7'd20;
            cmd_data = rdc_pattern[23:16];
          end
        endcase
      end
      OFS_RDC, RD_CMD: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_RDC;
      end
      WR_CMD: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_WFF;
      end
      RF_CMD: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_RFF;
      end
      OSC_START: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_OSCS;
      end
      OSC_RUN: begin
        cmd_req = osc_due;
        cmd_opcode = OP_OSCE;
      end
      MRR_LOW: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_MRR;
        cmd_operand = 7'd35;
      end
      MRR_HIGH: begin
        cmd_req = 1'b1;
        cmd_opcode = OP_MRR;
        cmd_operand = 7'd36;
      end
      default: begin
        cmd_req = 1'b0;
      end
    endcase
  end

  // lane controls
  assign gen_rdc = state == CODE_SET && !sweep_write;
  assign gen_seed = (state == CODE_SET && sweep_write) || (state == RF_BEGIN && timer == 7'd0);
  assign gen_fetch = state == WR_FETCH || state == RF_FETCH;
  assign gen_load = state == WR_LOAD || state == RF_LOAD;
  assign gen_word = burst;
  assign rd_arm = cmd_sent && (state == OFS_RDC || state == RD_CMD || state == RF_CMD || state == MRR_LOW || state == MRR_HIGH);
  assign rd_wait = state == RD_WAIT;
  assign count_clear = state == CODE_SET;
  assign acc_read = state == ACC && timer == 7'd0 && pass != 2'd0;
  assign acc_zero = state == ACC && timer == 7'd0 && pass == 2'd0;
  assign acc_write = state == ACC && timer == 7'd2;
  assign scan_read = state == SCAN;
  assign scan_clear = state == SCAN_CLEAR;
  assign scan_run = state == SCAN_CLEAR || state == SCAN || state == SCAN_FLUSH;
  assign err_address = {sweep_write, code};
  assign drift_start = state == DRIFT_CALC && timer == 7'd0;
  assign update_move = phase == STEP_DRIFT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_code <= '0;
      phase <= '0;
      aborting <= 1'b0;
      busy <= 1'b0;
      step_running <= '0;
      mrw_index <= '0;
      timer <= '0;
      wait_count <= '0;
      osc_count <= '0;
      code <= '0;
      pass <= '0;
      burst <= '0;
      seen <= '0;
      arrival0 <= '0;
      arrival1 <= '0;
      arrival_max <= '0;
      delta0 <= '0;
      delta1 <= '0;
      rd_use <= USE_OFFSET;
      sweep_base <= '0;
      sweep_position <= '0;
      offset_wr <= 1'b0;
      offset0 <= 4'd2;
      offset1 <= 4'd2;
      trained_set <= 1'b0;
      trained_clear <= 1'b0;
      drift_ref_wr <= '0;
      unreach_wr <= 1'b0;
      unreach_value <= '0;
      err_timeout <= 1'b0;
      err_unreachable <= 1'b0;
      err_drift_limit <= 1'b0;
      drift_alarm <= 1'b0;
      sweep_rd_en <= 1'b0;
      sweep_rd_code <= '0;
      sweep_wr_en <= 1'b0;
      sweep_wr_pos <= '0;
      sweep_upd <= 1'b0;
      load_active <= 1'b0;
      rden_run <= 1'b0;
      update_start <= 1'b0;
    end else begin
      offset_wr <= 1'b0;
      trained_set <= 1'b0;
      trained_clear <= 1'b0;
      drift_ref_wr <= '0;
      unreach_wr <= 1'b0;
      err_timeout <= 1'b0;
      err_unreachable <= 1'b0;
      err_drift_limit <= 1'b0;
      sweep_upd <= 1'b0;
      load_active <= 1'b0;
      update_start <= 1'b0;

      // read gate from the second cycle after the command until both bursts are in
      rden_run <= state == RD_WAIT && rd_got != 2'b11 && wait_count != READ_TIMEOUT;

      case (state)
        IDLE: begin
          if (start && start_step != 3'd0 && start_step != 3'd7) begin
            busy <= 1'b1;
            step_running <= {1'b0, start_step};
            step_code <= start_step;
            phase <= start_step == STEP_FULL ? STEP_OFFSET : start_step;
            unreach_value <= '0;
            aborting <= 1'b0;
            state <= PHASE;
          end
        end

        PHASE: begin
          sweep_base <= phase == STEP_WRITE ? wr_base : {2'b00, rd_base};
          sweep_position <= phase == STEP_WRITE ? {1'b0, wr_base} : {3'b000, rd_base};
          mrw_index <= '0;
          code <= '0;
          pass <= '0;
          burst <= '0;
          timer <= '0;
          case (phase)
            STEP_OFFSET, STEP_READ: begin
              state <= MRW;
            end
            STEP_WRITE: begin
              if (window_ready) begin
                state <= CODE_SET;
              end
            end
            STEP_DRIFT: begin
              drift_alarm <= 1'b0;
              state <= OSC_START;
            end
            default: begin
              state <= OSC_START;
            end
          endcase
        end

        // mode registers 32, 15 and 20
        MRW: begin
          if (cmd_sent) begin
            if (mrw_index == 2'd2) begin
              state <= phase == STEP_OFFSET ? OFS_SET : CODE_SET;
            end else begin
              mrw_index <= mrw_index + 2'd1;
            end
          end
        end

        // offset measurement at offsets 2 and 2
        OFS_SET: begin
          offset_wr <= 1'b1;
          offset0 <= 4'd2;
          offset1 <= 4'd2;
          timer <= '0;
          state <= OFS_WAIT;
        end

        OFS_WAIT: begin
          timer <= timer + 7'd1;
          if (timer >= 7'd15 && restart_done == 2'b11) begin
            state <= OFS_RDC;
          end else if (timer == 7'd79) begin
            state <= TIMEOUT;
          end
        end

        OFS_RDC: begin
          if (cmd_sent) begin
            rd_use <= USE_OFFSET;
            wait_count <= 7'd1;
            seen <= '0;
            state <= RD_WAIT;
          end
        end

        OFS_MAX: begin
          arrival_max <= arrival0 > arrival1 ? arrival0 : arrival1;
          state <= OFS_DIFF;
        end

        OFS_DIFF: begin
          delta0 <= arrival_max - arrival0;
          delta1 <= arrival_max - arrival1;
          state <= OFS_DONE;
        end

        OFS_DONE: begin
          if (delta0 <= OFFSET_SPAN && delta1 <= OFFSET_SPAN) begin
            offset_wr <= 1'b1;
            offset0 <= delta0[3:0] + 4'd2;
            offset1 <= delta1[3:0] + 4'd2;
            trained_set <= 1'b1;
          end else begin
            // the offsets stay at 2 and 2, which are not trained ones
            unreach_value[31] <= 1'b1;
            trained_clear <= 1'b1;
          end
          state <= PHASE_END;
        end

        // one code step of a sweep
        CODE_SET: begin
          if (sweep_write) begin
            sweep_wr_en <= 1'b1;
            sweep_wr_pos <= sweep_position[12] ? 12'hFFF : sweep_position[11:0];
          end else begin
            sweep_rd_en <= 1'b1;
            sweep_rd_code <= sweep_position[12:10] != 3'd0 ? 10'h3FF : sweep_position[9:0];
          end
          sweep_upd <= 1'b1;
          timer <= '0;
          burst <= '0;
          state <= SETTLE;
        end

        SETTLE: begin
          timer <= timer + 7'd1;
          if (timer == 7'd7) begin
            state <= sweep_write ? WR_FETCH : RD_CMD;
          end
        end

        RD_CMD: begin
          if (cmd_sent) begin
            rd_use <= USE_COMPARE;
            wait_count <= 7'd1;
            seen <= '0;
            state <= RD_WAIT;
          end
        end

        WR_FETCH: begin
          state <= WR_LOAD;
        end

        WR_LOAD: begin
          state <= WR_CMD;
        end

        WR_CMD: begin
          if (cmd_sent) begin
            state <= WR_DATA;
          end
        end

        WR_DATA: begin
          if (wr_valid) begin
            if (burst_last) begin
              burst <= '0;
              timer <= '0;
              state <= RF_BEGIN;
            end else begin
              burst <= burst + 3'd1;
              state <= WR_FETCH;
            end
          end
        end

        // the generator restarts from the seed to rebuild the bursts sent
        RF_BEGIN: begin
          timer <= timer + 7'd1;
          if (timer == 7'd7) begin
            state <= RF_FETCH;
          end
        end

        RF_FETCH: begin
          state <= RF_LOAD;
        end

        RF_LOAD: begin
          state <= RF_CMD;
        end

        RF_CMD: begin
          if (cmd_sent) begin
            rd_use <= USE_COMPARE;
            wait_count <= 7'd1;
            seen <= '0;
            state <= RD_WAIT;
          end
        end

        RD_WAIT: begin
          wait_count <= wait_count + 7'd1;
          if (rd_got[0] && !seen[0]) begin
            seen[0] <= 1'b1;
            arrival0 <= wait_count;
          end
          if (rd_got[1] && !seen[1]) begin
            seen[1] <= 1'b1;
            arrival1 <= wait_count;
          end
          if (rd_got == 2'b11) begin
            case (rd_use)
              USE_OFFSET: begin
                state <= OFS_MAX;
              end
              USE_COMPARE: begin
                if (burst_last) begin
                  timer <= '0;
                  state <= ACC;
                end else begin
                  burst <= burst + 3'd1;
                  state <= sweep_write ? RF_FETCH : RD_CMD;
                end
              end
              USE_LOW: begin
                state <= MRR_HIGH;
              end
              default: begin
                if (phase == STEP_OSCREF) begin
                  drift_ref_wr <= 2'b11;
                  state <= PHASE_END;
                end else begin
                  timer <= '0;
                  state <= DRIFT_CALC;
                end
              end
            endcase
          end else if (wait_count == READ_TIMEOUT) begin
            state <= TIMEOUT;
          end
        end

        // error word: read (or zero on the first pass), add, write back two cycles later
        ACC: begin
          timer <= timer + 7'd1;
          if (timer == 7'd3) begin
            timer <= '0;
            if (code == 7'd127) begin
              code <= '0;
              sweep_position <= {1'b0, sweep_base};
              if (pass == passes_last) begin
                state <= SCAN_CLEAR;
              end else begin
                pass <= pass + 2'd1;
                state <= CODE_SET;
              end
            end else begin
              code <= code + 7'd1;
              sweep_position <= sweep_position + 13'd1;
              state <= CODE_SET;
            end
          end
        end

        // edge find over the 128 words of the sweep
        SCAN_CLEAR: begin
          code <= '0;
          state <= SCAN;
        end

        SCAN: begin
          code <= code + 7'd1;
          if (code == 7'd127) begin
            timer <= '0;
            state <= SCAN_FLUSH;
          end
        end

        SCAN_FLUSH: begin
          timer <= timer + 7'd1;
          if (timer == 7'd5) begin
            update_start <= 1'b1;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (update_done) begin
            unreach_value[8:0] <= unreach_value[8:0] | update_unreach[8:0];
            unreach_value[24:16] <= unreach_value[24:16] | update_unreach[17:9];
            // a drift alarm counts only the lanes whose positions moved
            if (update_move) begin
              drift_alarm <= |(drift_limited & update_written);
              err_drift_limit <= |(drift_limited & update_written);
            end
            state <= update_written != 2'b00 || !update_move ? LOAD : PHASE_END;
          end
        end

        // the override ends with the load, or the active registers would take the sweep code again
        LOAD: begin
          if (window_ready) begin
            load_active <= 1'b1;
            sweep_rd_en <= 1'b0;
            sweep_wr_en <= 1'b0;
            state <= PHASE_END;
          end
        end

        // oscillator run and count read
        OSC_START: begin
          if (cmd_sent) begin
            osc_count <= osc_time;
            state <= OSC_RUN;
          end
        end

        OSC_RUN: begin
          if (osc_count != 16'd0) begin
            osc_count <= osc_count - 16'd1;
          end
          if (cmd_sent) begin
            state <= MRR_LOW;
          end
        end

        MRR_LOW: begin
          if (cmd_sent) begin
            rd_use <= USE_LOW;
            wait_count <= 7'd1;
            seen <= '0;
            state <= RD_WAIT;
          end
        end

        MRR_HIGH: begin
          if (cmd_sent) begin
            rd_use <= USE_HIGH;
            wait_count <= 7'd1;
            seen <= '0;
            state <= RD_WAIT;
          end
        end

        // the lanes' drift units take 22 cycles
        DRIFT_CALC: begin
          timer <= timer + 7'd1;
          if (timer == 7'd31) begin
            drift_ref_wr <= drift_exceed;
            if (drift_exceed != 2'b00) begin
              update_start <= 1'b1;
              state <= UPDATE;
            end else begin
              state <= PHASE_END;
            end
          end
        end

        // a sweep that times out reloads the unchanged shadows, and an offset step
        // that times out leaves both lanes untrained at offsets 2 and 2
        TIMEOUT: begin
          err_timeout <= 1'b1;
          trained_clear <= phase == STEP_OFFSET;
          aborting <= 1'b1;
          state <= sweep_rd_en || sweep_wr_en ? LOAD : PHASE_END;
        end

        PHASE_END: begin
          if (aborting || step_code != STEP_FULL || phase == STEP_OSCREF) begin
            state <= STEP_END;
          end else begin
            phase <= phase == STEP_WRITE ? STEP_OSCREF : phase + 3'd1;
            state <= PHASE;
          end
        end

        STEP_END: begin
          unreach_wr <= 1'b1;
          err_unreachable <= unreach_value != 32'd0;
          busy <= 1'b0;
          step_running <= '0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
