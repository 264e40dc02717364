module chan_train_prbs (
  input  logic [14:0] state,
  output logic [14:0] state_next,
  output logic [71:0] bits
);

  // x^15 + x^14 + 1, the oldest bit leaves first
  logic [14:0] shift;

  always_comb begin
    shift = state;
    for (int j = 0; j < 72; j++) begin
      bits[j] = shift[14];
      shift = {shift[13:0], shift[14] ^ shift[13]};
    end
    state_next = shift;
  end

endmodule
