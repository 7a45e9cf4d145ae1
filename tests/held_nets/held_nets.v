// Small placed netlist for the held-net step of the ECO (flow/held_nets.tcl):
// a pad net held by case analysis, a pad net that toggles, and a tie net,
// each driving large buffers far from its driver
module top(tm, a, y0, y1, y2, y3, y4, y5, y6, y7, y8, y9, y10, y11, y12, y13);
  input tm, a;
  output y0, y1, y2, y3, y4, y5, y6, y7, y8, y9, y10, y11, y12, y13;
  wire n_tm, n_a, t1;
  sg13g2_IOPadIn u_pad_tm (.pad(tm), .p2c(n_tm));
  sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(n_a));
  sg13g2_buf_16 g0 (.A(n_tm), .X(y0));
  sg13g2_buf_16 g1 (.A(n_tm), .X(y1));
  sg13g2_buf_16 g6 (.A(n_tm), .X(y6));
  sg13g2_buf_16 g7 (.A(n_tm), .X(y7));
  sg13g2_buf_16 g10 (.A(n_tm), .X(y10));
  sg13g2_buf_16 g11 (.A(n_tm), .X(y11));
  sg13g2_buf_16 g2 (.A(n_a), .X(y2));
  sg13g2_buf_16 g3 (.A(n_a), .X(y3));
  sg13g2_buf_16 g8 (.A(n_a), .X(y8));
  sg13g2_buf_16 g9 (.A(n_a), .X(y9));
  sg13g2_buf_16 g12 (.A(n_a), .X(y12));
  sg13g2_buf_16 g13 (.A(n_a), .X(y13));
  sg13g2_tielo t0 (.L_LO(t1));
  sg13g2_buf_16 g4 (.A(t1), .X(y4));
  sg13g2_buf_16 g5 (.A(t1), .X(y5));
endmodule
