// Small netlist for the diode step (flow/macro_diodes.tcl): one SRAM whose
// address and first data pins are driven by core cells far from it, whose
// other fifteen data pins have nets with no driver, whose enable is tied
// by a tie cell placed beside it and whose clock comes from an input pad;
// two of its data outputs drive three core cells
module top(clk, a, d0, q0, q1, q2);
  input clk, d0;
  input [7:0] a;
  output q0, q1, q2;
  wire [7:0] a_b;
  wire men, clk_p;
  wire [15:0] din;
  wire [15:0] dout;
  sg13g2_buf_1 b0 (.A(a[0]), .X(a_b[0]));
  sg13g2_buf_1 b1 (.A(a[1]), .X(a_b[1]));
  sg13g2_buf_1 b2 (.A(a[2]), .X(a_b[2]));
  sg13g2_buf_1 b3 (.A(a[3]), .X(a_b[3]));
  sg13g2_buf_1 b4 (.A(a[4]), .X(a_b[4]));
  sg13g2_buf_1 b5 (.A(a[5]), .X(a_b[5]));
  sg13g2_buf_1 b6 (.A(a[6]), .X(a_b[6]));
  sg13g2_buf_1 b7 (.A(a[7]), .X(a_b[7]));
  sg13g2_buf_1 bd (.A(d0), .X(din[0]));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_p));
  sg13g2_tiehi t_men (.L_HI(men));
  RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (.A_CLK(clk_p), .A_MEN(men), .A_ADDR(a_b), .A_DIN(din),
                                         .A_DOUT(dout));
  sg13g2_buf_1 g0 (.A(dout[0]), .X(q0));
  sg13g2_buf_1 g1 (.A(dout[0]), .X(q1));
  sg13g2_buf_1 g2 (.A(dout[1]), .X(q2));
endmodule
