// slvt_heavy.v : four logic cells, two of them SLVT, with a tap and a macro
module slvt_heavy (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  INVx1_ASAP7_75t_L u_out (.A(n2), .Y(z));
  fakeregfile_64x64 u_queue ();
endmodule
