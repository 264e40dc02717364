module top_step_watch (
  input  logic clk,
  input  logic rst_n,

  // a step command reached the channel
  input  logic start_seq,
  input  logic start_timer,

  // channel status at the hub
  input  logic busy,
  input  logic error,

  output logic active,
  output logic seq_end,
  output logic timer_end,
  output logic end_error
);

  typedef enum logic [1:0] {
    IDLE,
    RISE,
    FALL,
    TAIL
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       own_seq;
  logic       own_timer;
  logic       finish;

  // the error bit is taken two cycles after busy falls, so that an error
  // raised with the last cycle of the step is counted
  assign finish = (state == TAIL) & (count == 3'd1);
  assign active = (state != IDLE);
  assign seq_end = finish & own_seq;
  assign timer_end = finish & own_timer;
  assign end_error = error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      own_seq <= 1'b0;
      own_timer <= 1'b0;
    end else if (start_seq | start_timer) begin
      state <= RISE;
      count <= '0;
      own_seq <= own_seq | start_seq;
      own_timer <= own_timer | start_timer;
    end else begin
      case (state)
        RISE: begin
          if (busy) begin
            state <= FALL;
          end else if (count == 3'd7) begin
            state <= TAIL;
            count <= '0;
          end else begin
            count <= count + 3'd1;
          end
        end
        FALL: begin
          if (!busy) begin
            state <= TAIL;
            count <= '0;
          end
        end
        TAIL: begin
          count <= count + 3'd1;
          if (finish) begin
            state <= IDLE;
            own_seq <= 1'b0;
            own_timer <= 1'b0;
          end
        end
        default: begin
          count <= '0;
        end
      endcase
    end
  end

endmodule
