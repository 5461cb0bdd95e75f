// Four cells, two of them SLVT: 50% against the 28% limit.
module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire a_n;
  wire b_n;
  wire both;
  INVx1_ASAP7_75t_SL _1_ (.A(a), .Y(a_n));
  INVx1_ASAP7_75t_SL _2_ (.A(b), .Y(b_n));
  NOR2xp33_ASAP7_75t_R _3_ (.A(a_n), .B(b_n), .Y(both));
  BUFx2_ASAP7_75t_L _4_ (.A(both), .Y(y));
endmodule
