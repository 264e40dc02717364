module chan_train_edge (
  input  logic       clk,
  input  logic       clear,
  input  logic       pass_valid,
  input  logic       pass,
  input  logic [6:0] code,
  input  logic       run_valid,
  output logic [6:0] best_start,
  output logic [7:0] best_len
);

  logic [6:0] run_start;
  logic [7:0] run_len;

  // current run of passing codes
  always_ff @(posedge clk) begin
    if (clear) begin
      run_len <= '0;
      run_start <= '0;
    end else if (pass_valid) begin
      if (pass) begin
        run_len <= run_len + 8'd1;
      end else begin
        run_len <= '0;
      end
      if (pass && run_len == 8'd0) begin
        run_start <= code;
      end
    end
  end

  // longest run so far, the first one on a tie
  always_ff @(posedge clk) begin
    if (clear) begin
      best_len <= '0;
      best_start <= '0;
    end else if (run_valid && run_len > best_len) begin
      best_len <= run_len;
      best_start <= run_start;
    end
  end

endmodule
