// Written for the SLVT share check: three of four logic cells are SLVT.
module slvt_heavy (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_one (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_two (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_three (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_four (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
