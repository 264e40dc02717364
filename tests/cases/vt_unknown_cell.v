module vt_unknown_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  sky130_fd_sc_hd__buf_1 u_buf0 (.A(n1), .X(y));
endmodule
