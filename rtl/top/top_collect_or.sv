module top_collect_or (
  input  logic [32:0] outer,
  input  logic [32:0] inner,
  output logic [32:0] combined
);

  assign combined = outer | inner;

endmodule
