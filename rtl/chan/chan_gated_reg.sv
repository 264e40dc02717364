module chan_gated_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // the gate stays open in reset so that the synchronous reset reaches the bank
  clock_gate u_gate (
    .clk     (clk),
    .en      (load | !rst_n),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
