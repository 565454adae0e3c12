// three of seven logic cells are SLVT (43%); the taps must not dilute them
module vt_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire a_n;
  wire both;
  wire either_n;
  wire mixed;
  wire q_n;
  wire q;

  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(a_n));
  NAND2x1_ASAP7_75t_SL u_nand (.A(a_n), .B(b), .Y(both));
  BUFx2_ASAP7_75t_SL u_buffer (.A(q), .Y(y));
  NOR2x1_ASAP7_75t_R u_nor (.A(a), .B(b), .Y(either_n));
  AND2x2_ASAP7_75t_R u_and (.A(both), .B(either_n), .Y(mixed));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(mixed), .QN(q_n));
  INVx1_ASAP7_75t_R u_output (.A(q_n), .Y(q));

  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  TAPCELL_ASAP7_75t_R u_tap_2 ();
  TAPCELL_ASAP7_75t_R u_tap_3 ();
  FILLERxp5_ASAP7_75t_R u_fill_0 ();
endmodule
