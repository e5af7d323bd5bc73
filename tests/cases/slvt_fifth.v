// Written for the SLVT share check: one of five logic cells is SLVT.
module slvt_fifth (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_one (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_two (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_three (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_four (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_five (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
