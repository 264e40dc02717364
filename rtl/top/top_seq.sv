module top_seq (
  input  logic        clk,
  input  logic        rst_n,

  // SEQ_CMD write and SEQ_MASK
  input  logic        start,
  input  logic [2:0]  code,
  input  logic [7:0]  mask,

  // broadcast request
  output logic        request,
  output logic [7:0]  channels,
  output logic [2:0]  step,
  input  logic        request_done,

  // end of each channel step
  input  logic [7:0]  channel_end,
  input  logic [7:0]  channel_error,

  output logic        busy,
  output logic [23:0] status,
  output logic        done_event,
  output logic        error_event
);

  logic [7:0] waiting;
  logic [7:0] passed;
  logic [7:0] failed;
  logic [7:0] ended;
  logic [7:0] waiting_next;
  logic [7:0] failed_next;
  logic       accept;

  // codes 0 and 7 start nothing
  assign accept = start & !busy & (code != 3'd0) & (code != 3'd7);

  assign ended = waiting & channel_end;
  assign waiting_next = waiting & ~ended;
  assign failed_next = failed | (ended & channel_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      waiting <= '0;
      passed <= '0;
      failed <= '0;
      channels <= '0;
      step <= '0;
      done_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      done_event <= 1'b0;
      error_event <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        request <= (mask != 8'd0);
        channels <= mask;
        step <= code;
        waiting <= '0;
        passed <= '0;
        failed <= '0;
      end else if (busy & request) begin
        if (request_done) begin
          request <= 1'b0;
          waiting <= channels;
        end
      end else if (busy) begin
        waiting <= waiting_next;
        passed <= passed | (ended & ~channel_error);
        failed <= failed_next;
        if (waiting_next == 8'd0) begin
          busy <= 1'b0;
          done_event <= 1'b1;
          error_event <= (failed_next != 8'd0);
        end
      end
    end
  end

  assign status = {failed, passed, 7'd0, busy};

endmodule
