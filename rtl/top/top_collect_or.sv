module top_collect_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] outer,
  input  logic [WIDTH-1:0] inner,
  output logic [WIDTH-1:0] combined
);

  assign combined = outer | inner;

endmodule
