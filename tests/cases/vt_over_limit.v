module vt_over_limit (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output [63:0] q;
  wire n1, n2, n3, n4, n5, n6, n7;

  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_L u_nand0 (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n4), .Y(n5));
  ICGx1_ASAP7_75t_L u_gate0 (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(n6));
  INVx2_ASAP7_75t_SL u_inv2 (.A(n5), .Y(n7));
  AND2x2_ASAP7_75t_SL u_and0 (.A(n7), .B(n1), .Y(y));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y());
  OR2x2_ASAP7_75t_SL u_or0 (.A(n1), .B(n3), .Y());
  TAPCELL_ASAP7_75t_L u_tap0 ();
  fakeram_256x64 u_mem (.clk(n6), .ce_in(a), .we_in(b), .addr_in(8'h00), .wd_in(64'h0), .rd_out(q));
endmodule
